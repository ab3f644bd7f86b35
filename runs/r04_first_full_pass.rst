r04: first full pass, unrotated floorplan to GDS
================================================

Run r04 takes the current netlist (W = 24) from synthesis to a GDS with
seal ring and fill, at four threads up to placement and eight in the back
end, seed 20. The figures below are the flow's own reports; the sign-off
figures are in the section of that name.

Floorplan
---------

Global route of the trial tree (r03) left 1,106 overflow over the rotated
north block. The rotated macros' supply pins run east to west, parallel to
Metal5, so their straps come down from TopMetal1 through stacked vias, and
those close Metal5 over the macros as well as Metal1 to Metal4: the gcells
there had no capacity at all. Every macro now stands unrotated; the north
block is a stack of two face-to-face pairs like the west block, 200 um east
of it, and the cluster buffer and record FIFO stand on the east edge with
their pins facing north (commit b444a9b).

Placement (``make place``, 3_6_place_repair_timing.odb)::

    die box      0.00 0.00 3020.00 2550.00
    core box     383.52 385.56 2636.16 2165.94
    cells        61827, 1141118 um2
    macros       10, 991085 um2
    utilization  53.2% (cells and macros over the core)
    WNS          -0.107081 (slow and fast corners, placement parasitics)
    TNS          -0.647558 (slow and fast corners, placement parasitics)
    hold WNS     0.00200248 (slow and fast corners, placement parasitics)

The floorplan check passes (``make floorplan-check``). A clean checkout of
commit 1cfeece gave the same placement figures and the same tree figures.

Scan and clock tree
-------------------

Eight chains, each of one clock (``scan_chains.rpt``): two of ``clk_sys``
(1,669 flops each), five of ``clk_core`` (1,427 or 1,428) and one of
``clk_ring`` (686). Each chain's scan input passes an AND gate with
``test_mode``, so that in functional mode no path runs from a frame pad into
a chain. The clock gates were copied to drive at most eight registers each
(1,549 copies).

The first tree of this run repaired to a slow setup WNS of -0.650 ns: the
copies loaded each clock gate's enable net with up to eight gates, and an
enable driver sized for one (a ``sg13g2_nor4_1``) gave a 3.9 ns slew and
3.2 ns of delay. ``repair_design`` now runs after the tree, ahead of timing
repair (commit 1cfeece)::

    tree built: slow  setup WNS   -6.987 ns TNS   -498.170 ns, hold WNS   -2.156 ns TNS  -90.628 ns
    tree repaired: 68117 standard cells, 1261148 um2
    tree repaired: slow  setup WNS   -0.021 ns TNS     -0.049 ns, hold WNS    0.053 ns TNS    0.000 ns
    tree repaired: fast  setup WNS    3.910 ns TNS      0.000 ns, hold WNS   -0.010 ns TNS   -0.010 ns
    tree repaired: slow  clk_sys insertion 3.380 ns from the rising edge, 4.080 ns from the falling edge

Global route
------------

No overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          405399        147011           36.26%             0 /  0 /  0
    Metal3          713398        243680           34.16%             0 /  0 /  0
    Metal4          990693        141917           14.33%             0 /  0 /  0
    Metal5         1245339        139156           11.17%             0 /  0 /  0
    Total          3354829        671764           20.02%             0 /  0 /  0

After the flow's repair at global route, 457 antenna diodes and the
fillers (``5_1_grt_backend.rpt``)::

    global route: 69156 standard cells, 1273063 um2
    global route: slow  setup WNS   -0.229 ns TNS     -0.967 ns, hold WNS    0.031 ns TNS    0.000 ns
    global route: fast  setup WNS    4.477 ns TNS      0.000 ns, hold WNS    0.029 ns TNS    0.000 ns
    global route: slow  clk_sys insertion 3.320 ns from the rising edge, 3.990 ns from the falling edge
    global route: clk_sys 81 port registers, late arrival mean 2.420 ns, largest offset 0.657 ns
