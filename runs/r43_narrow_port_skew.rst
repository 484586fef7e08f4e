The narrow slot's first sign-off: port skew of the header registers
===================================================================

Run r43 began on a clean checkout of commit 648ed67 with an empty ``build/``, where
``make signoff SLOT=narrow SIGNOFF_FLAGS=--record`` built run r42's layout again (the routed
DEF byte for byte the same, SHA-256 ``085acd62...``) and ran the sign-off command and the
project's own checks. Every check passed but one::

    PASS  slack        48 of 48 items passed, 1224 s
    FAIL  clocks       11 of 13 items passed, 2196 s
            fail port_skew/func/TT/core_clk: 0.034993 ns (at most 0.03125), u_ingress.head_group_e0[3]$_DFF_P_/CLK at 0.2825, mean 0.2475; 11 of 171 port registers over
            fail port_skew/func/FF/core_clk: 0.039398 ns (at most 0.03125), u_ingress.head_first_e0$_DFF_P_/CLK at 0.2377, mean 0.1983; 11 of 171 port registers over
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL lemur_rpd_narrow (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed

The eleven registers over the limit were the header register's group, tag and first bits,
whose clock arrived 27 to 29 ps after the mean at TT and 32 to 34 ps after it at FF (the
flow's extraction), the latest sinks of the whole tree at those corners. In release 2.0
they stand in the west zone, 4 to 8 um from their pins, on the same gated branch as the
key bits. The slot has no west zone, and global placement took them 160 to 200 um east
along the band toward their loads in the select, the load unit and the decision register,
while the 96 key bits stayed 14 to 30 um from the pins. The header clock gate, which serves
all 108 bits, then drove a branch across most of the band, and its far end came late. At
SS the same registers lay within the limit.

The fix is at the placement. Where a slot gives the west zone only its halo, the header
registers, ``offered`` and the header clock gate get a fence 12 um wide at the west end of
the band's middle third, beside the header pins (``flow/regions.tcl``), as the completion
registers have one under their pins. Only these 110 cells take the fence; the logic on
their nets votes as the west zone's, since a first try that let the votes carry the label
put 1,035 cells (217 um2) into the 104 um2 box and global placement stopped. Release 2.0,
which has its west zone, builds as before.

On the development tree (run r44) the port registers then lay within 10 ps of the mean at
TT and FF, and every class of path gained, the header inputs from 10.1 to 15.5 ps and
``hdr_ready`` from 91.5 to 123.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Run r42 / r43
     - Run r44
   * - latest port register at FF, after the mean
     - +33.8 ps, ``u_ingress.head_first_e0``
     - +10.0 ps, ``u_ingress.offered``
   * - setup at SS, hold at FF after the ECO rounds
     - +6.6, +8.3 ps
     - +9.3, +7.7 ps
   * - header inputs, ``hdr_ready``, completions (setup at SS)
     - +10.1, +91.5, +9.3 ps
     - +15.5, +123.4, +15.7 ps

The rest of run r43's figures, the sign-off's and the own checks', stood as given in the
record of the release run, which repeats them on the fixed layout.
