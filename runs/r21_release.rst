Release 1.1
===========

Run r21 is the release run of 1.1. On a clean checkout of commit a822723 with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--record`` built synthesis, the flow to GDS with its three ECO rounds,
the whole sign-off and the project's own checks, and recorded the figures in ``runs/signoff.csv``.
The sign-off command's release run, ``make handoff``, ``make abstract-trial`` and
``make handoff-sdc`` then ran on the same build. The routed DEF is byte for byte that of r19b.

::

    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack  setup/func/SS 0.013061 ns (at least 0), u_lookup.engine_bank[0]$_DFFE_PP_/QN to u_lookup.g_way[2].u_way.g_bank[0].u_ram.u_macro/addr_in[0]
           hold/func/FF 0.007642 ns (at least 0), u_lookup.aging_on$_DFF_P_/QN to u_lookup.u_select.look_worker_e4[2]$_DFF_P_/SI
    ir     drop/VDD 1.752 % (at most 3), 12.3 mV at u_load.u_count_high.u_macro (308.912, 137.76)
           drop/VSS 1.7207 % (at most 3), 12 mV at u_load.u_count_high.u_macro (308.912, 137.76)
    mutants  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
             control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    check_vt_share: SLVT is 4.3% of cells, within the limit of 25%
    clock_report: lemur_rpd_func slow    core_clk sinks 25433 insertion  355.5 ps (limit 380) skew  54.4 ps (limit 60) met
    clock_report: lemur_rpd_func slow    cfg_clk  sinks   417 insertion  351.9 ps (limit 450) skew  22.1 ps (limit 60) met
    check_manufacturability: build/final/lemur_rpd.def meets every rule
    7 passed, 0 failed

The make run ended without an error, so ``make signoff`` exited 0. The release run on the same
build, after the record was written::

    signoff run signoff/lemur_rpd.toml -D build=build --release -j 8 --out build/signoff/release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lemur_rpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack by mode and corner (ps), from the sign-off's report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +13.1
     - +103.0
     - +145.7
     - +22.3
     - +13.5
     - +7.6
   * - shift
     - +3,024
     - +3,159
     - +3,230
     - +22.3
     - +13.5
     - +7.6

The manufacturability report, as ``make check-manufacturability`` printed it::

    scripts/check_manufacturability --sdc constraints/lemur_rpd_func.sdc --def build/final/lemur_rpd.def
    clock trunks: 605 of 1946 clock nets, wire M6 6322.9 um, M7 13594.7 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 605 nets: M2 22.2 um, M3 23.5 um, M4 24.7 um, M5 20.6 um
    padding: 26226 pin-dense cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: build/final/lemur_rpd.def meets every rule
    check_manufacturability refused tests/cases/rules_broken.def on every rule

Hand-off
--------

The manifest of ``make handoff``. It names local changes because ``--record`` had rewritten
``runs/signoff.csv`` in the checkout, and no other file differed::

    lemur_rpd hand-off, built from commit a82272313748819944c9935a52c043dd97e55bdc with local changes

    lemur_rpd.odb               351478214 bytes
    lemur_rpd.def               190400247 bytes
    lemur_rpd.gds               196214350 bytes
    lemur_rpd.spef              159377689 bytes
    lemur_rpd.lef                 1426544 bytes
    lemur_rpd_slow.lib             767966 bytes
    lemur_rpd_typical.lib          775177 bytes
    lemur_rpd_fast.lib             768499 bytes
    lemur_rpd.v                  12940009 bytes
    lemur_rpd_lvs.v              53523228 bytes
    lemur_rpd_func.sdc               5827 bytes
    lemur_rpd_shift.sdc              2977 bytes

    lemur_rpd.v is the netlist for timing, without fill, decap and taps. lemur_rpd_lvs.v keeps them
    with their supply connections, for LVS at the top. lemur_rpd.spef is one extraction for every corner.

Abstract trial
--------------

``make abstract-trial`` on the hand-off abstract, with the wrapper, pins and crossing nets of run
r18. The router left no violation, every net reached every pin, the four north-south nets crossed
on reserved M7 tracks and the four west-east nets went round the block, as in r18::

    trial: 0 router violations
    trial: 316 of 316 nets reach every pin
    trial: north_in[0] M7 over the block at x 62.992 um in the block (track 984, reserved)
    trial: north_in[1] M7 over the block at x 126.224 um in the block (track 1972, reserved)
    trial: north_in[2] M7 over the block at x 189.456 um in the block (track 2960, reserved)
    trial: north_in[3] M7 over the block at x 252.176 um in the block (track 3940, reserved)
    trial: west_in[0] goes round the block on the south, down to y 8.448 um (block y 8.640 to 207.360 um)
    trial: west_in[1] goes round the block on the south, down to y 8.128 um (block y 8.640 to 207.360 um)
    trial: west_in[2] goes round the block on the north, up to y 207.776 um (block y 8.640 to 207.360 um)
    trial: west_in[3] goes round the block on the north, up to y 207.624 um (block y 8.640 to 207.360 um)

Timing models
-------------

The timing models of the hand-off set were compared with the block's own timing as in run r15
(``scripts/port_timing.tcl``, one corner a session, on ``build/handoff``, with the commands of
that record). At SS and FF the input setup arcs agree within 0.3 ps, the output arcs within
1.7 ps and the input holds within 2.3 ps, apart from the holds of ``cpl_valid`` (5.2 ps tighter
in the model at SS, 2.6 ps at FF) and ``s_axi_awvalid`` (2.5 and 1.5 ps tighter). The late AXI
ready and valid arcs are 1.4 to 1.7 ps under the block's at SS, and the other AXI input holds
1.4 to 2.3 ps looser, so the model is optimistic there by that much, a little more than in r17
(1.2 and 1.8 ps). ``hdr_data[127]`` has no path in either, as the header's reserved bits are not
read.

Hand-off SDC
------------

``make handoff`` wrote each mode's SDC with the reference pins written out (the table of the
integration notes, section Constraints, is this run's). ``make handoff-sdc`` read the hand-off
netlist, SPEF and both SDC files with only the kit's and the macros' Liberty at SS and FF, one
corner a session, without a warning or an error, and timed the same ports with the block's own
constraints. The slacks (ps, setup at SS and hold at FF) differ by 0.4 ps at most in the
functional mode and 2.3 ps in the shift mode. Part of the output::

    warnings and errors in reading the hand-off set: 0
    mode   check  port            hand-off     block      diff
    func   hold   hdr_valid           42.8      43.0      -0.2
    func   hold   cpl_valid           23.2      23.4      -0.2
    func   hold   dec_valid           78.2      78.1       0.1
    func   hold   s_axi_bvalid        47.5      47.2       0.3
    func   setup  hdr_valid          125.7     126.1      -0.4
    func   setup  cpl_valid           20.1      20.5      -0.4
    func   setup  dec_valid          165.1     164.7       0.4
    func   setup  s_axi_bvalid       511.1     511.1       0.0
    shift  hold   hdr_valid           44.2      43.2       1.0
    shift  hold   cpl_valid           24.6      23.6       1.0
    shift  hold   dec_valid           76.8      77.9      -1.1
    shift  hold   s_axi_bvalid        49.1      50.2      -1.1
    shift  hold   scan_out[0]        230.6     231.7      -1.1
    shift  setup  hdr_valid         3214.6    3216.9      -2.3
    shift  setup  cpl_valid         3214.0    3216.2      -2.2
    shift  setup  dec_valid         3281.9    3279.6       2.3
    shift  setup  s_axi_bvalid      3320.4    3318.2       2.2
    shift  setup  scan_out[0]       2989.0    2986.8       2.2
    the trial reading refused tests/cases/handoff_unknown_port.sdc and constraints/lemur_rpd_func.sdc

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (1.0)
     - r21 (1.1)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup / hold WNS
     - +8.4 / +8.9 ps
     - +13.1 / +7.6 ps
   * - worst setup path
     - ``cpl_valid`` to ``u_load.arrival_data[2]``
     - ``u_lookup.engine_bank[0]`` to way 2 bank 0 ``addr_in[0]``
   * - static drop VDD / VSS
     - 1.75% / 1.72%
     - 1.75% / 1.72%
   * - core_clk insertion / skew at SS
     - 357.4 / 52.5 ps
     - 355.5 / 54.4 ps
   * - cfg_clk insertion / skew at SS
     - 347.4 / 22.1 ps
     - 351.9 / 22.1 ps
   * - port skew
     - 17.6 ps
     - 22.6 ps
   * - SLVT share
     - 4.3%
     - 4.3%
   * - cell area
     - 16,124 um2
     - 16,161 um2
   * - wire length
     - 990,723 um
     - 995,005 um
   * - power at the workload
     - 146.0 mW
     - 146.5 mW
   * - mutants caught
     - 27 of 30 (one more proved equivalent), 18 of 20
     - 27 of 30 (one more proved equivalent), 19 of 20
   * - abstract trial, router violations
     - 2 (run r18, abstract of 1.0)
     - 0

Not run
-------

The DRC deck ran on 128 of the die's 640 windows. A second draw on the same build
(``signoff run signoff/lemur_rpd.toml -D build=build --only drc --seed 2``) passed as well
(``PASS  drc  3 of 3 items passed``), so 256 windows were read in all, not every window. The
routed DEF of CI's run on commit 32af959 is byte for byte this one. The abstract was tried with the team's router only, and the hand-off SDC was read
in OpenSTA only. Gate simulation of the new testbench run is the sign-off's own (``gatesim``
passed), and the testbench was not run in the simulator here.
