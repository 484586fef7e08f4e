Clean rebuild and its sign-off
==============================

Run r08 rebuilt the layout from a clean checkout of commit b1b0c38 with ``make ci`` (the same RTL,
constraints and flow as b47ff2a), which routed, ran the three ECO rounds and passed ``check_flow``
in 494 s, and then ran the sign-off command whole on that build with ``--record``. The figures went
into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05s (hand-closed r05d)
     - r08 (clean rebuild)
   * - setup WNS at SS
     - +5.1 ps
     - +1.7 ps
   * - hold WNS
     - +9.6 ps
     - +9.6 ps
   * - cell area
     - 16,150 um2
     - 16,150 um2
   * - power
     - 146.3 mW
     - 146.3 mW
   * - static drop VDD / VSS
     - 37.0% / 26.2%
     - 37.1% / 26.2%

The verdict's lines::

    SIGNOFF FAIL lemur_rpd (not signed off): 26 passed; failed: record; open: rtl, ir

The record failed only because the open row for it no longer had anything under it, since this
run wrote the record; the row is removed, which leaves rtl and ir open.
