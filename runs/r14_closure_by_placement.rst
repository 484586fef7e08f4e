Closure that does not follow register names
============================================

The write-queue entries were declared per entry so that the sign-off's RTL comparison can read
them. Synthesis gave the same 73,595 cells with only the entry registers renamed, and the RTL
comparison passed on the first layout of that RTL (r14a, 762 s). That layout, built with the
unchanged flow, missed setup after the three ECO rounds, on the same class of path as r07::

    u_lookup.row_data[1][20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  961.74  962.02   -0.28 (VIOLATED)
    u_lookup.row_data[1][47]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  948.45  942.44    6.01 (MET)
    u_lookup.row_data[1][81]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)  964.70  955.94    8.76 (MET)

``row_data[1]`` holds the word that a table read returns from the south row (ways 4 to 7), as the
OR of the four ways' words. Nothing placed it, so the placer took it to the east end of the row,
towards its load in the control block, while the gate that joined the ways stayed by way 4 at the
west end. The word of way 7 crossed the row twice (arrival in ps, cell position in um)::

     617.7  u_lookup.g_way[7].u_way.g_bank[1].u_ram.u_macro/rd_out[20] (238.2, 2.2)
     662.9  _095549_/Y (217.9, 3.5) AO332x2_ASAP7_75t_SL
     733.1  rebuffer37554/Y (113.7, 3.8) INVx8_ASAP7_75t_SL
     788.9  remap38260/Y (57.4, 5.4) NAND2x2_ASAP7_75t_SL
     895.3  rebuffer37789/Y (164.5, 5.1) INVx8_ASAP7_75t_SL
     962.0  u_lookup.row_data[1][20]$_DFFE_PP_/D (256.6, 7.3)

Which way joins last depends on how synthesis orders the OR, and that follows the names, so r07
and r13 met or missed this path by chance. The same freedom was left at the header pins: the pin
placer put the upper 32 header bits (flags, group, tag, reserved) in the corners of the west edge,
at y = 4 to 6 um and 194 um, 90 um from the accept register by the band, in an order that followed
the netlist. The tag register ``u_ingress.head_tag_e0[1]`` was the worst endpoint of the packed
entries' layout in r10 (-146.7 ps).

Both are now placed by plan (r14b):

- the table-read row registers go into a fence of 24 um in the middle of the free strip of the
  central band, each row's on its own side, so that no way's word crosses more than half the row;
  the fence holds 512 cells of 78 um2 in 104 um2 (the registers and the gates that join the ways);
- the header pins form one group in bit order (``hdr_valid``, ``hdr_ready``, ``hdr_data[0]`` to
  ``hdr_data[127]``) across the central band, which placed them at y = 91.6 to 104.0 um.

The same paths after the change::

     607.5  u_lookup.g_way[4].u_way.g_bank[0].u_ram.u_macro/rd_out[20] (18.3, 2.2)
     695.8  _094293_/Y (58.2, 13.0) AO32x1_ASAP7_75t_L
     839.4  _110103_/Y (132.6, 87.5) OR3x1_ASAP7_75t_L
     879.5  u_lookup.row_data[1][20]$_DFFE_PP_/D (131.5, 95.6)   slack 96.0
     889.5  u_lookup.row_data[0][20]$_DFFE_PP_/D (148.2, 100.2)  slack 70.4

No row register is among the worst endpoints any more. The worst are the completion inputs into the
load unit, whose port budget (380 ps of input delay) and hold cells set their margin, and the
address inputs of way 2's macros:

.. list-table::
   :header-rows: 1

   * - Build
     - Flow change
     - Setup WNS after the ECO rounds (ps)
     - Hold WNS (ps)
     - Worst endpoint
     - Overflow over the cut capacity
   * - r14a
     - none
     - -0.3
     - +7.9
     - ``u_lookup.row_data[1][20]``
     - 1,011 tracks, no edge short of tracks
   * - r14b
     - row fences, header pins in order
     - +6.5
     - +9.7
     - ``u_load.arrival_data[3]``
     - 330 tracks, no edge short of tracks

The sign-off's timing checks (``--only slack,electrical,clocks``) on r14b pass all 48 slack
items, so setup and hold are met in both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +6.2 (``cpl_valid`` to ``u_load.arrival_data[4]``)
     - +25.9
   * - func
     - TT
     - +95.7
     - +15.7
   * - func
     - FF
     - +138.5
     - +9.4 (``u_slice.equal_e3[0]`` to a scan input in way 3)
   * - shift
     - SS
     - +3,015
     - +25.9
   * - shift
     - TT
     - +3,155
     - +15.7
   * - shift
     - FF
     - +3,228
     - +9.4

Both equivalence proofs (RTL to placed netlist, placed to routed) pass on r14b. The margin at SS is
thinner than r13's (+9.9 ps) and rests on a path that no fence governs, so a rename can still move
it by a few picoseconds. The clock trunk rule was not yet changed in these builds.
