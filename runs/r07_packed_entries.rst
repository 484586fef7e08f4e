Packed write-queue entries, tried and withdrawn
===============================================

Run r05s's RTL comparison stopped because its reader took the write-queue entries, unpacked arrays
with one element on each entry's gated clock, for one memory with sixteen write clocks. Commit
9a46193 declared them as packed arrays. Synthesis gave the same 72,940 cells with only the entry
registers renamed (``entry_word[15][0]`` became ``entry_word[1920]``), and all twelve bench runs
passed.

Run r07 rebuilt that commit from a clean checkout with the CI flow. The renamed registers gave the
placer another start, and three ECO rounds, and a fourth tried apart, left the table-read row
register short::

    u_lookup.row_data[1][120]/D   required 949.51  arrival 974.14  slack -24.63
    u_lookup.row_data[1][90]/D    required 939.59  arrival 954.95  slack -15.36
    u_load.arrival_data[5]/D      required 930.62  arrival 941.63  slack -11.00

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS / TNS after the ECO rounds (ps)
     - Hold WNS (ps)
   * - clean rebuild of b1b0c38
     - unpacked entries
     - met (check_flow passes)
     - met
   * - r07, clean rebuild of 9a46193
     - packed entries
     - -24.6 / -149.4
     - +8.8

The change was withdrawn, so the layout that meets timing stands, and the RTL comparison stays open
as a limit of the check's reader, with the equivalence run on the placed netlist and the sign-off's
equiv check standing in.
