Placed timing mended in the RTL
===============================

Runs r03a to r03c placed successive RTL revisions with the same flow at the slow corner, with ideal
clocks, scan flops, derates and uncertainty. The figures are WNS and TNS in ps at the flow's
placement density of 0.6, and in the last column at 0.8.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS / TNS
     - at density 0.8
   * - r03a
     - 3dacf1d (before)
     - -352 / -49,077
     - -150 / -10,145
   * - r03b
     - 4b86dc7 with the AXI fix
     - -226 / -15,015
     - -94 / -197
   * - r03c
     - 75161b0
     - -148 / -20,528
     - -40 / -1,706

The changes, each with the path it mended (slack before and after, ps):

- sweep's queue match registered beside each way, set compares a stage early, age compared in
  each way: ``u_aging.pending`` -352 to +144
- engine target way and bank registered per way at command start: ``engine_pending`` -40 to
  +155, bank ``addr_in`` -95 to +17
- a port copy of the last reset register for ``hdr_ready`` and the AXI masks: ``hdr_ready`` to +0.3
- header register loaded through a clock gate enabled by the accept, ``hdr_valid`` registered
  beside the pins: ``head_group_e0`` -108 to +125
- write-queue head in gated registers, next entry through four pointer copies: ``wd_in`` -162 to +74
- key compare registered in two halves beside each macro: ``hit_e3`` -127 to +65
- log-depth increments for TIME and the statistics counters: TIME -179 to +66, statistics -96 to -8.6

Three attempts on the E1 to E2 bypass word (a registered selection muxed during E2 to E3, four
set copies with four compares, a queue set copy of its own) all stayed between -85 and -226 ps,
so the registered bypass word of the plan is kept. The worst endpoints of r03c::

    g_way[5].u_queue.lookup_word_e2[26]      -147.7   (389 endpoints in this group)
    g_way[5].g_bank[1].u_slice.equal_e3[1]    -94.7
    u_aging.old_entries[5]                    -86.4
    g_way[3].u_queue.entry_newest[4]          -62.3
    u_hash.way_set_e1[39]                     -51.1

The remaining slack is wire. At density 0.6 the placer spread way 5's queue across the die: its
macros sit at x = 80 to 118 um, its queue set registers at (257, 140) and its bypass word register
at (59, 10), so about 400 ps of the path is wire. The compare itself takes about 230 ps. The next
fix is in the placement: keep each way's queue, bypass and slices in its channel.

Every output port matched the pre-change RTL cycle for cycle over 351,108 edges, and all twelve
bench runs pass. Synthesis went from 67,116 to 72,940 cells (25,813 registers, 156 clock gates).
