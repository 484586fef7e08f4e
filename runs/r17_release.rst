Release 1.0
===========

Run r17 is the release run. On a clean checkout of commit d5a1f42 with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--record`` built synthesis, the flow to GDS with its three ECO rounds,
the whole sign-off and the project's own checks, and recorded the figures in ``runs/signoff.csv``.
The sign-off command's release run (``signoff run signoff/lemur_rpd.toml --release``) and
``make handoff`` then ran on the same build. The routed DEF is byte for byte that of r16b.

::

    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        setup/func/SS 0.008436 ns (at least 0), cpl_valid to u_load.arrival_data[2]$_DFFE_PP_/D
                       hold/func/FF 0.008872 ns (at least 0)
    PASS  ir           drop/VDD 1.7509 % (at most 3), 12.3 mV at u_load.u_count_high.u_macro
                       drop/VSS 1.7201 % (at most 3), 12 mV at u_load.u_count_high.u_macro
    PASS  rtl          7 of 7 items passed
    PASS  goals        die_area_um2 62647 (at most 62647)
    check_vt_share: SLVT is 4.3% of cells, within the limit of 25%
    clock_report: lemur_rpd_func slow    core_clk sinks 25433 insertion  357.4 ps (limit 380) skew  52.5 ps (limit 60) met
    clock_report: lemur_rpd_func slow    cfg_clk  sinks   417 insertion  347.4 ps (limit 450) skew  22.1 ps (limit 60) met
    check_manufacturability: build/final/lemur_rpd.def meets every rule
    7 passed, 0 failed

The make run ended without an error, so ``make signoff`` exited 0. The DRC deck ran on 128 of the
die's 640 windows, and a second draw on the same layout (``--only drc --seed 2``) passed as well.
The release run on the same build, after the record was written::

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
     - +8.4
     - +90.9
     - +137.2
     - +23.6
     - +13.7
     - +8.9
   * - shift
     - +3,002
     - +3,149
     - +3,228
     - +23.6
     - +13.7
     - +8.9

The manufacturability report, as ``make check-manufacturability`` printed it::

    scripts/check_manufacturability --sdc constraints/lemur_rpd_func.sdc --def build/final/lemur_rpd.def
    clock trunks: 562 of 1900 clock nets, wire M6 6480.0 um, M7 13438.7 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 562 nets: M2 22.2 um, M3 22.4 um, M4 23.1 um, M5 19.7 um
    padding: 26223 pin-dense cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: build/final/lemur_rpd.def meets every rule
    check_manufacturability refused tests/cases/rules_broken.def on every rule

The hand-off manifest of ``make handoff``. It names local changes because ``--record`` had
rewritten ``runs/signoff.csv`` in the checkout, and no other file differed::

    lemur_rpd hand-off, built from commit d5a1f420322f1990816f1d5410e15b3d6a736969 with local changes

    lemur_rpd.odb               352526299 bytes
    lemur_rpd.def               191510570 bytes
    lemur_rpd.gds               197490456 bytes
    lemur_rpd.spef              158254805 bytes
    lemur_rpd.lef                 2141925 bytes
    lemur_rpd_slow.lib             769644 bytes
    lemur_rpd_typical.lib          774312 bytes
    lemur_rpd_fast.lib             766467 bytes
    lemur_rpd.v                  12973282 bytes
    lemur_rpd_lvs.v              53643407 bytes
    lemur_rpd_func.sdc               3988 bytes
    lemur_rpd_shift.sdc              2159 bytes

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r17
   * - sign-off verdict
     - SIGNOFF OPEN (rtl)
     - SIGNOFF PASS
   * - setup / hold WNS
     - +9.9 / +8.8 ps
     - +8.4 / +8.9 ps
   * - static drop VDD / VSS
     - 1.76% / 1.72%
     - 1.75% / 1.72%
   * - core_clk insertion / skew at SS
     - 360.2 / 56.0 ps
     - 357.4 / 52.5 ps
   * - cfg_clk insertion / skew at SS
     - 380.6 / 36.8 ps
     - 347.4 / 22.1 ps
   * - trunk wire below M6
     - 0.86 um
     - 0
   * - SLVT share
     - 6.4%
     - 4.3%
   * - cell area
     - 16,255 um2
     - 16,124 um2
   * - wire length
     - 1,098,370 um
     - 990,723 um
   * - power at the workload
     - 147.1 mW
     - 146.0 mW
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30 (one more proved equivalent), 18 of 20

The timing models of the hand-off set were compared with the block's own timing as in run r15
(``scripts/port_timing.tcl``, one corner a session, on ``build/handoff``). At SS and FF the input
setup arcs agree within 0.3 ps, the output arcs within 1.2 ps and the input holds within 1.8 ps,
apart from the hold of ``cpl_valid``, which the model gives 4.3 ps tighter at SS and 3.0 ps at FF. The late AXI ready and valid arcs are 1.1 to 1.2 ps under the
block's at SS, and the AXI input holds 0.5 to 1.8 ps looser, so the model is optimistic there by
that much. In the abstract every pin shape lies inside the writer's obstruction of its
layer, ``core_clk`` on M7 too; no router at the chip has yet been tried on it.
