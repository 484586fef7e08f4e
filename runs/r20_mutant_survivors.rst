Surviving mutants
=================

Run r20 is the sign-off's function check on the release RTL with a changed testbench
(``make function SIGNOFF_JOBS=4``). The mutant check of r17 had left five survivors of the same
draw: mutants 3, 16 and 23 of the 30 drawn over all modules and mutants 107 and 108 of the 20
drawn in control logic. The RTL and the draw are unchanged, so the numbers hold.

Mutant 107 leaves ``engine_armed`` set when the lookup starts a table read, so the lookup starts
the read again once it is done, while the engine's request is still high. A ``CMD`` write held
under the busy read is taken when that read ends, and the repeated read of the old index then
answers it. No run wrote a table read while another was busy. The ``registers`` run now fills two
sets, writes a table read of one and, 0 to 15 edges later, a table read of the other, and checks
that ``STAGE`` holds a valid entry of the second set. The mutant fails it at spacings of 0 to 12::

    107,control,caught,test=registers,"rtl/rpd_lookup.sv:375: bit 0 of a constant inverted in 'if (engine_start) begin', in the logic of u_lookup.engine_armed"
    ERROR edge 3378: table entry 78 holds a key of set 77
    ERROR edge 3378: table entry 78 holds key 1d6f0dccc87bb5744f85c5e6 worker 33, never in set 78 during the read

The other four change a port only where the Interface chapter leaves its value free, as the
Verification chapter sets out for each. To see this, each mutant was simulated beside the design:
a copy of the RTL with the mutation and with its modules renamed was instantiated next to ``dut``
in a copy of the testbench, driven by the same inputs, and every output was compared at the
bench's sample point. The copies were built outside the repository. Over the twelve runs,
mutants 16 and 23 differed only on ``dec_data`` while ``dec_valid`` was low (at up to 130,356
edges of ``mixed`` and 17,182 edges of ``transfer``), and mutants 3 and 108 not at all. Two cases
were then built for the latter:

- 60 core resets during traffic of one group, the group of the last ``CMD``: mutant 108 differed
  on ``dec_data`` at 30 edges, each with ``dec_valid`` low, and nowhere else.
- the sixth trace of the aging race with the last packet three slots ahead of the sweep's read, so
  that the release of the set's only old entry is decided at the read: no port differed, and the
  sweep of mutant 3 left that set one edge after the design's and stayed one edge behind until it
  next waited for bank 0.

The equivalence tool was also run on the two, with the mutant's synthesized netlist against the
reference of the RTL and otherwise the job of ``make equiv``, with a budget of 900 s. From a reset
of both pins held for 8 edges, the unchanged RTL proved equal in 18 s. Mutant 3 ended undecided at
707 s (it found no pairing of the registers), which fits the difference above. Mutant 108 was first
refused at the write data of a count macro while its write enable was low. With the macros' address
and data pins gated by their enables in both copies, it ended undecided at 662 s. From any start
state it was refused at ``dec_data[10]``, about 20 edges after a core reset, with ``dec_valid`` low
in both throughout. A miter of Yosys with the macros and the control domain cut and the clock gates
turned into enables was tried as well. ABC's signal correspondence could not prove even two copies
of the unchanged RTL equal on it, so nothing was concluded from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - r20
   * - mutants caught, all modules
     - 27 of 30 (one more proved equivalent)
     - 27 of 30 (one more proved equivalent)
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - line and branch coverage
     - 918 of 918, 322 of 323
     - 918 of 918, 322 of 323
   * - simulation of the twelve runs
     - 5.7 s
     - 5.7 s
   * - ``registers`` run
     - 0.09 s
     - 0.10 s

The first column comes from the sign-off's function check of the same RTL with the testbench before
the change. The other runs moved by less than 0.1 s either way, and ``mixed`` stays the longest at
2.3 s.

The ``registers`` run also ends with its pass line in the simulator. There, as before the change,
the RTL's concurrent assertions fire on unknown values from the start and the simulator exits 1;
with every register started at 0 the run passes with no assertion firing. Gate simulation was not
run.
