Hand-off views against the block
================================

Run r15 built the hand-off set with ``make handoff`` from the routed layout of r13 (DEF identical
byte for byte) and compared the timing models and the abstract with the block itself. No layout
stage ran again. The GDS was merged again from the same DEF, because the merge script was newer
than the copied GDS, and two merges differ only in the time stamps of the GDS records.

A copy of the build in another folder first looked out of date from the floorplan stage on. The
content stamps hash each input's name together with its content, and the build folder is part of
the names (``build/synth/lemur_rpd.v`` against the absolute path given as ``BUILD``). Hashed with the
old names, every stamp matched, so the stamps were written again under the new names with their old
times before ``make handoff`` ran.

The flow's final netlist keeps all 582,102 fill and 8,690 tap cells (the layout has no decap),
because its ``-remove_cells`` list is taken from Liberty, which has no such cells, and so names
none. ``make handoff`` therefore writes both netlists again from the final database:
``lemur_rpd.v`` without the masters of class spacer or well tap (fill, decap and taps), and
``lemur_rpd_lvs.v`` with them and with the supply connections. The manifest of run r15::

    lemur_rpd hand-off, built from commit aa98ea9f113cd15dabfb482a4190f65274cbbc2a with local changes

    lemur_rpd.odb               357693502 bytes
    lemur_rpd.def               193922021 bytes
    lemur_rpd.gds               202231586 bytes
    lemur_rpd.spef              173721910 bytes
    lemur_rpd.lef                 2490690 bytes
    lemur_rpd_slow.lib             770888 bytes
    lemur_rpd_typical.lib          775642 bytes
    lemur_rpd_fast.lib             769551 bytes
    lemur_rpd.v                  12948728 bytes
    lemur_rpd_lvs.v              53410627 bytes
    lemur_rpd_func.sdc               3988 bytes
    lemur_rpd_shift.sdc              2159 bytes

The SPEF is the flow's one extraction with the platform's rules, and it serves every corner. The
sign-off's own SS, TT and FF files are the same file three times, so there is no per-corner SPEF to
hand off. Both SDC files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so the
top must have that file or replace the port budgets' reference pins.

Timing model against the block
------------------------------

Each corner ran in its own ``sta`` session, once on the block (routed netlist, SPEF and the views'
functional SDC without driving cells, clocks propagated) and once on the model under a wrapper with
the same ports, the same derates and 10 fF loads. The probed ports get a port delay of 0 on
``core_clk`` and no uncertainty, so both sides give the model's own figures, counted from
``core_clk`` at the block's clock pin: setup and hold at the inputs, and the latest and earliest
clock to output. ``reset`` is the latest clock to output from the cfg reset register.

=====================  ========  ========  ========  ========  ========
Port (ps)              Figure    SS block  SS model  FF block  FF model
=====================  ========  ========  ========  ========  ========
``hdr_valid``          setup        -58.0     -58.1     -45.7     -45.9
\                      hold         176.6     176.8     105.0     105.0
``hdr_data[0]``        setup        -92.3     -92.5     -87.5     -87.5
\                      hold         211.6     211.8     143.5     143.5
``hdr_data[96]``       setup        -54.2     -54.3     -75.1     -75.1
\                      hold         180.1     180.3     135.6     135.6
``hdr_data[107]``      setup        -36.7     -36.8     -64.6     -64.6
\                      hold         164.5     164.6     125.9     125.9
``cpl_valid``          setup        -75.4     -75.1     -59.7     -59.5
\                      hold         222.8     228.2     141.6     144.3
``cpl_data[0]``        setup       -115.4    -115.4     -87.8     -87.8
\                      hold         212.8     213.2     143.6     143.7
``cpl_data[15]``       setup       -117.9    -117.9     -89.3     -89.3
\                      hold         215.2     215.4     144.9     145.0
``s_axi_awvalid``      setup        -50.3     -50.0     -42.9     -42.7
\                      hold         285.8     283.7     169.1     168.4
``s_axi_awaddr[2]``    setup       -185.5    -185.6    -117.9    -117.9
\                      hold         286.5     285.0     170.9     170.2
``s_axi_wdata[31]``    setup       -187.2    -187.2    -115.4    -115.4
\                      hold         287.4     285.2     170.1     169.3
``s_axi_wstrb[0]``     setup       -198.4    -198.4    -120.8    -120.8
\                      hold         293.2     291.1     171.5     170.9
``s_axi_arvalid``      setup          3.3       3.7     -16.8     -16.6
\                      hold         286.2     284.0     169.1     168.4
``s_axi_araddr[2]``    setup       -184.0    -184.1    -113.6    -113.7
\                      hold         283.9     281.8     168.2     167.5
``s_axi_rready``       setup       -181.3    -181.3    -108.1    -108.1
\                      hold         297.9     295.8     172.3     171.6
``s_axi_bready``       setup       -166.6    -166.7    -103.8    -103.8
\                      hold         282.8     280.6     167.7     167.0
``hdr_ready``          latest       614.0     614.6     350.0     350.5
\                      earliest     522.6     522.4     290.6     290.5
``dec_valid``          latest       523.7     524.4     289.6     289.8
\                      earliest     441.0     441.0     250.1     250.1
``dec_data[0]``        latest       553.8     554.4     307.9     308.3
\                      earliest     471.8     471.9     265.8     265.6
``dec_data[31]``       latest       526.6     527.2     290.5     290.6
\                      earliest     439.1     439.1     250.7     250.7
``s_axi_awready``      latest       554.9     531.0     305.8     302.4
\                      earliest     459.2     459.1     262.4     262.4
\                      reset        530.6               302.2
``s_axi_wready``       latest       550.9     527.0     303.3     299.4
\                      earliest     455.5     455.4     259.8     259.6
\                      reset        526.3               299.1
``s_axi_bvalid``       latest       554.2     526.4     305.6     300.0
\                      earliest     455.6     455.4     260.3     260.2
\                      reset        526.1               299.8
``s_axi_arready``      latest       558.4     532.6     306.7     302.5
\                      earliest     460.2     460.0     262.7     262.6
\                      reset        532.2               302.4
``s_axi_rvalid``       latest       551.5     525.7     303.1     299.1
\                      earliest     454.7     454.6     259.4     259.2
\                      reset        525.1               298.8
``s_axi_rdata[0]``     latest       537.5     535.7     294.8     294.4
\                      earliest     451.5     451.3     254.1     254.0
=====================  ========  ========  ========  ========  ========

The header, completion and decision ports agree within 0.7 ps, and where the model is the looser
side it is by 0.2 ps at most. The hold of ``cpl_valid`` is 5.4 ps tighter in the model at SS
(2.7 ps at FF). The AXI inputs agree within 0.4 ps on setup, and the model gives hold 0.6 to
2.2 ps looser than the block. The reserved header bits (``hdr_data[127:108]``) have no arc on
either side.

The AXI ready and valid outputs are where the model is wrong. Its clock to output equals that of the
cfg reset register within 0.7 ps, and misses the later path from the ``cfg_clk`` registers, by
24 to 28 ps at SS and 3 to 6 ps at FF. The writer leaves out the multicycle from
``u_cfg_reset.reset*`` to the AXI outputs, as it warns it does with every exception that has
``-to``. Without the multicycle the reset path has the worst slack of each of these outputs, and
the arc is taken from it. So leaving this exception out made the model optimistic, not too tight
as the integration notes expect. ``s_axi_rdata``, which the reset does not mask, agrees within
1.8 ps. The two paths to ``s_axi_awready`` at SS, in the block::

    Startpoint: u_axi.aw_ready$_DFF_P_
                (rising edge-triggered flip-flop clocked by cfg_clk)
       0.45  361.12 ^ u_axi.aw_ready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      13.90  554.88 ^ s_axi_awready (out)
    Startpoint: u_cfg_reset.reset_port$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
       0.68  336.98 ^ u_cfg_reset.reset_port$_DFFE_PP_/CLK (DFFHQNx1_ASAP7_75t_L)
      13.90  530.64 ^ s_axi_awready (out)

The views' SDC now replaces the two multicycle lines of the reset with a setup false path from the
same registers, so the late arcs come from the ``cfg_clk`` registers while the reset keeps the early
ones. The cut is conservative, because the reset paths are shorter than the ``cfg_clk`` paths to
the same outputs and would have two cycles. Models written again from the same database, one corner
a session (ps, model against the block's figures above):

=====================  =========  ========  =========  ========
Port (ps)              SS latest  SS early  FF latest  FF early
=====================  =========  ========  =========  ========
``s_axi_awready``          553.0     459.1      305.2     262.4
``s_axi_wready``           549.3     455.4      302.7     259.6
``s_axi_bvalid``           552.2     455.4      305.0     260.2
``s_axi_arready``          556.5     460.0      306.1     262.6
``s_axi_rvalid``           549.8     454.6      302.6     259.2
=====================  =========  ========  =========  ========

The latest arcs are now 0.4 to 2.1 ps under the block's, as for ``s_axi_rdata``, and the earliest
within 0.3 ps. A first try cut the reset paths whole, which moved the earliest arcs 7 ps late at
SS, optimistic for hold at the top, so only their setup is cut.

Three other differences concern how the top reads the model:

- The model's delay arcs carry no derate, while its setup and hold arcs include the block's. Read
  without the top's derates, the model gave ``dec_valid`` 499.4 ps at SS against the block's 523.7.
  The top's own derates must therefore apply to the block's instance.
- With ideal clocks at the top, ``sta`` subtracts the model's clock tree path (52 ps early and
  382 ps late at SS) as a macro clock tree delay, and ``hdr_valid`` then reads setup -6.1 ps and
  hold -205.4 ps. The figures above hold once the top's clocks are propagated.
- The block's SDC counts the AXI budgets from ``cfg_clk`` at the divider's output (and from the mean
  arrival of the registers). Timed that way, ``s_axi_awaddr[2]`` starts 181.0 ps after the clock pin
  at SS, with 22.9 ps of reconvergence credit. The model counts from ``core_clk`` at the pin, which
  the figures above use on both sides. The reset pins' bound of one period becomes a setup arc to
  ``core_clk`` (202.8 ps at SS and zero slew), and their hold false path leaves no hold arc.

Abstract against the DEF
------------------------

The abstract and the DEF have the same 310 pins with the same directions, layers and shapes, and the
Liberty models have the same pins. Each interface is on its edge and layer:

=====================  ======  ======  =====
Pins                   Layer   Edge    Count
=====================  ======  ======  =====
``hdr_*``              M4      west      130
``dec_*``              M4      east       33
``cpl_*``              M5      north      17
``s_axi_*``            M5      south     106
clock, resets, phase   M5      south       4
scan                   M5      south      18
=====================  ======  ======  =====

The supplies are pins on M9 alone, 46 VDD and 47 VSS straps, the same as the DEF's supply pins.
M8 is one obstruction that leaves 2.06 to 2.16 um open along the edges. The abstract also carries
obstructions on the six threshold implant layers, which a router does not use.

Of the 4,926 M7 tracks, the 1,232 reserved ones (every fourth, from the first) are all open in the
abstract, clear of M7 obstruction for 48 nm on each side of their centres. One unreserved track is
open as well, at x = 315.216 um on the east edge, because the writer's M7 obstruction stops at
315.168 um. The DEF has no M7 wire or strap east of 313 um. In the DEF the reserved tracks are
empty: ``make check-manufacturability`` on the same DEF found no miss there, and its four misses
are the trunk wire below M6 that ``signoff/pending`` lists::

    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: 4 misses in <build>/final/lemur_rpd.def

Commands
--------

Every ``make`` call took ``BUILD=<build> THREADS=4``, and ``<views>`` is ``<build>/final/views``.
The stamps were saved to ``<saved>``, checked with the old names, and written again from the stamp
lines of a dry run, with the saved stamps' times::

    make -n views BUILD=<build> THREADS=4 | grep '^scripts/content_stamp' > <out>/stamps.txt
    while read -r line; do
      eval "$line"
      stamp=$(echo "$line" | awk '{print $2}')
      touch -r <saved>/$(basename $stamp) $stamp
    done < <out>/stamps.txt
    make handoff BUILD=<build> THREADS=4
    PORT_SIDE=block PORT_CORNER=slow PORT_NETLIST=<build>/handoff/lemur_rpd.v \
      PORT_SDC=<views>/model.sdc PORT_SPEF=<build>/handoff/lemur_rpd.spef PORT_OUT=<out> \
      sta -no_init -no_splash -threads 4 -exit scripts/port_timing.tcl
    PORT_SIDE=model PORT_CORNER=slow PORT_NETLIST=<build>/handoff/lemur_rpd.v \
      PORT_MODEL=<build>/handoff/lemur_rpd_slow.lib PORT_OUT=<out> \
      sta -no_init -no_splash -threads 4 -exit scripts/port_timing.tcl

and the same with ``fast``. The abstract was read in ``<build>/handoff`` with::

    python3 - <<'EOF'
    import re
    from collections import Counter
    lef, d = open("lemur_rpd.lef").read(), open("lemur_rpd.def").read()
    die = [int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", d).groups()]
    um = lambda text: tuple(round(float(v) * 1000) for v in text.split())
    lef_pins = {name: (re.search(r"DIRECTION (\w+)", body)[1], sorted((layer, um(rect)) for layer, rects in
                re.findall(r"LAYER (\w+) ;\n((?:\s*RECT [^;]*;\n?)+)", body) for rect in re.findall(r"RECT ([^;]*);", rects)))
                for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S)}
    def_pins = {}
    for entry in re.split(r"\n    - ", d[d.index("\nPINS "):d.index("\nEND PINS")])[1:]:
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            x, y = map(int, re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", port).groups())
            shapes += [(layer, (x + int(a), y + int(b), x + int(c), y + int(e))) for layer, a, b, c, e in
                       re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
        def_pins[entry.split()[0]] = (re.search(r"DIRECTION (\w+)", entry)[1], sorted(shapes))
    print("pins", len(lef_pins), len(def_pins), "differing", sum(lef_pins.get(n) != p for n, p in def_pins.items()))
    side = lambda r: "west" if r[0] == 0 else "east" if r[2] == die[0] else "south" if r[1] == 0 else "north" if r[3] == die[1] else "inside"
    print(Counter((re.match(r"s_axi|[a-z]+", n)[0], s[0][0], side(s[0][1])) for n, (_, s) in lef_pins.items() if n not in ("VDD", "VSS")))
    print({n: Counter(layer for layer, _ in lef_pins[n][1]) for n in ("VDD", "VSS")})
    first, count, step = map(int, re.search(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", d).groups())
    obs = lef[lef.index("\n  OBS"):]
    m7 = [um(r) for r in re.findall(r"RECT ([^;]*);", re.search(r"LAYER M7 ;\n((?:\s*RECT [^;]*;\n)+)", obs)[1])]
    track = lambda k: first + k * step
    print("M7 reserved", len(range(0, count, 4)), "blocked", sum(any(r[0] < track(k) + 48 and r[2] > track(k) - 48 for r in m7) for k in range(0, count, 4)),
          "other tracks open", [track(k) for k in range(count) if k % 4 and not any(r[0] <= track(k) <= r[2] for r in m7)])
    print("obstruction layers", sorted(set(re.findall(r"LAYER (\w+) ;", obs))))
    EOF

Not checked
-----------

The typical model and the shift mode were not compared. The LVS netlist was not run through LVS
against the GDS, and the GDS pins were not compared with the abstract. No top-level session read
the SDC files as they are handed off.
