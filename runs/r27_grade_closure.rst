Closing the 1.6 GHz grade, runs r27 to r39
==========================================

Runs r27 to r39 took the block from release 1.4's flow, unchanged but for the 625 ps clock,
to a layout whose sign-off slack passes at 625 ps in both modes and at every corner. Each ran
the whole flow from synthesis (or from the first stage that its change touched) with eight
threads and then ``signoff run --only slack,electrical`` on its routed DEF. Setup is read at
SS and hold at FF, both from the sign-off's own extraction unless the flow's is named.

The repair at 625 ps
--------------------

Run r27 (commit 8e3ea94, release 1.4's RTL at that time still without the change) changed
nothing but the period. Release 1.4's layout timed at 625 ps misses on 73 of its 54,576
endpoints, by up to 44.2 ps and 993.2 ps in all (run r26), and the flow's repair, given the
shorter period from synthesis on, closed all of them: the setup repair at placement and after the clock tree sized and swapped the cells on
the failing paths, the SLVT share rose from 4.5% to 8.9% of cells, and the sign-off read
+10.0 ps of setup and +2.2 ps of hold::

    setup/func/SS 0.009997 ns (at least 0), cpl_data[0] to u_load.arrival_data[0]$_DFFE_PP_/D
    hold/shift/FF 0.002205 ns (at least 0), u_registers.g_stage[4].word[18]$_DFF_P_/QN to u_decision.u_map.u_macro/wd_in[146]
    hold/func/FF 0.005856 ns (at least 0), hdr_data[102] to u_ingress.head_group_e0[4]$_DFF_P_/D

So the grade needed no change of floorplan, regions, macro places or clock tree. Its limits
are two narrow paths: the completion inputs, whose capture registers sit on an ungated
branch of the tree that is early at SS and late at FF against the mean arrival that the port
budgets count from, and the shift-mode hold at the map macro's write data, the margin that
release 1.4 left at +2.9 ps.

Shift hold at the map macro
---------------------------

The ECO rounds repair shift-mode hold first, with 5 ps of margin in the flow's extraction, and
the sign-off read the map macro's write data about 3 ps lower in both release 1.4 and run r27.
Run r28 raised that repair's margin to 12 ps on every shift path. It put 3,181 delay cells in
the first round (420 in run r27), some of them on the completion inputs, whose setup then fell
to -17.6 ps in the flow's own reading, so the run was dropped without a sign-off.

Run r29 keeps the margin at 5 ps and adds 7 ps of hold uncertainty at the map macro's clock
pin while the shift hold is repaired, so that only paths into that macro get the extra delay.
The map macro's worst shift hold at FF is then +19.7 ps with the sign-off's extraction (read
by an own timing session on its FF parasitics), the sign-off's worst hold +4.5 ps elsewhere,
and setup +9.9 ps.

Stage margins
-------------

Run r30 tried to carry more setup slack into routing by repairing to 20 ps at placement, 15
after the clock tree and 10 at global route. The repair then stopped short at each stage
(-14.4 ps at placement, -8.2 at global route) and ended at -3.7 ps after the ECO rounds with
10.5% SLVT, worse than the stock margins, and was dropped.

The folded RTL and the spare flops on the chains
------------------------------------------------

Run r31 (commit c4f19f1 with run r29's ECO rounds) is the first layout of the RTL with release
1.4's change folded in and the header handshake on its own ready register. The flow read +2.7
ps of setup and the sign-off -0.02 ps on one endpoint of 54,505::

    setup/func/SS -2.3e-05 ns (at least 0), u_ingress.head_first_e0$_DFF_P_/QN to u_load.u_queue.level[3]$_DFFE_PP_/D; 1 of 54505 endpoints miss

Its launch register is behind the header gate, whose branch is 56 ps later at SS than the
ungated east leaf of the capture register.

Run r32 (commit 1d6811f) added the spare flip-flops to the scan chains. The new placement
drew a different hold repair: a slow delay cell (HB1xp67) went on the net behind the
``cpl_valid`` input buffer, which drives 17 loads, at a slew of 149 ps::

    hold43469/Y (HB1xp67_ASAP7_75t_R)   fanout 17   slew 149.2   delay 97.2
    u_load.arrival_data[6]$_DFFE_PP_/D   slack -152.6 (flow's extraction)

The completion path has about 20 ps between its setup at SS and its hold at FF, since each ps
of delay that hold needs at FF costs about 2.8 ps at SS on this path, so a delay cell there
must sit at each register's own input, where it drives one load. Run r33 (commit 3905625)
holds the completion inputs' nets of more than four loads while hold is repaired, in the
route stage and in each ECO round, and frees them afterwards. The flow names the two nets it
held (the input buffer's net of ``cpl_valid`` and the enable net behind it). The sign-off
read::

    setup/func/SS 0.005088 ns (at least 0), cpl_valid to u_load.arrival_data[6]$_DFFE_PP_/D
    hold/func/FF 0.005613 ns (at least 0), cpl_data[11] to u_load.arrival_data[11]$_DFFE_PP_/D
    hold/shift/FF 0.005199 ns (at least 0), cpl_data[11] to u_load.arrival_data[11]$_DFFE_PP_/D

Tied spare flops of cfg_clk
---------------------------

Run r34 was the first try at the release from a clean checkout of commit 3905625. The
sign-off's equivalence check stopped on three registers::

    ERROR equiv        5 of 6 items passed, 205 s
            error registers: 3 of 25903 registers' next states are undecided: spare_50_flop, spare_51_flop, spare_59_flop

They are the three spare flops of ``cfg_clk``, beside the register block, on chain 7. The
same flops, wholly tied in release 1.3, and the 67 ``core_clk`` spares on their chains were
decided. The run was stopped, and since no function check may stand as pending for the
grade, the change was reworked: the ``cfg_clk`` spare flops stay off the chains with ``D``,
``SI`` and ``SE`` on their tie net (commit 2a82f75). Run r35 on that commit passed
equivalence (6 of 6) and slack, +2.3 ps of setup and +3.3 ps of hold. Its flow, though, read
-2.2 ps at the stall register ``u_ingress.ready``, which CI holds the flow's own reading to,
so run r36, a second try at the release, was stopped as well.

Useful skew in the ECO rounds
-----------------------------

The last misses of the flow's reading change from layout to layout (the stall register in
run r35, the engine's read word from a table macro in run r37), and each is captured 55 to
75 ps before its launch at SS, while its own paths keep 400 ps or more. Run r37 clocked the
stall register later through a buffer of its own in the clock stage, and the macro read
then missed by 5.5 ps instead. Run r38 moved this into the ECO rounds: after each round's
setup repair, a register whose data input still misses and whose own paths keep 40 ps gets
a buffer of its own on its clock pin, about 15 ps at SS. The flow then read +0.2 ps of setup,
but the sign-off read -1.9 ps of hold::

    figures: period_ns=0.625 setup_slack_ns=0.001545 hold_slack_ns=-0.0019

Of the 19 registers clocked later, 17 were the completion registers, whose window between
setup at SS and hold at FF a later capture narrows. Run r39 leaves paths from input ports
out of this step.
Run r39 took one register, and the flow read +5.4 ps of setup and +3.7 ps of hold, the
sign-off::

    figures: period_ns=0.625 setup_slack_ns=0.002083 hold_slack_ns=0.002985

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
     - SLVT
     - Design area (um2)
   * - r27
     - 625 ps only
     - +10.0
     - +2.2 (shift, map macro)
     - 8.9%
     -
   * - r28
     - shift hold margin 12 ps
     - -17.6 (flow)
     - not run
     -
     - 40,915
   * - r29
     - hold uncertainty at the map macro
     - +9.9
     - +4.5 (map macro +19.7)
     -
     - 40,901
   * - r30
     - stage margins 20, 15, 10 ps
     - -3.7 (flow)
     - not run
     - 10.5%
     - 40,952
   * - r31
     - folded RTL
     - -0.02
     - +3.7
     -
     - 40,854
   * - r32
     - spare flops on the chains
     - -152.1 (flow)
     - not run
     -
     - 40,851
   * - r33
     - completion nets held in hold repair
     - +5.1
     - +5.2
     - 9.8%
     - 40,854
   * - r35
     - ``cfg_clk`` spare flops tied
     - +2.3 (flow -2.2)
     - +3.3
     -
     -
   * - r37
     - stall register clocked later in the clock stage
     - -5.5 (flow)
     - not run
     -
     -
   * - r38
     - useful skew in the ECO rounds
     - +1.5
     - -1.9
     -
     -
   * - r39
     - useful skew on register paths only
     - +2.1 (flow +5.4)
     - +3.0
     -
     - 40,888

Runs r27 and r29 were built on release 1.4's RTL before its change was folded in, so their
figures do not carry over to the grade's RTL. The margins that run r39 leaves are small, a
few ps on each side of the completion path, which its window sets, and the release run (r40)
is judged on its own sign-off. Runs r28, r30, r32 and r37 had no sign-off run, since the
flow's own reading already missed. The design areas of runs r27, r35, r37 and r38 were not kept.
