Clock insertion with the late derate
====================================

The specification states its insertion limit of 350 ps at SS with OCV,
and the constraints model that OCV as a 5% late derate on every cell and
net delay, clock paths included. ``scripts/clock_targets.py`` used to
read every sink's arrival with the derates removed, for the insertion as
for the spread. It now takes the insertion from the latest arrival with
the constraints' derates and the spread, as before, from arrivals
without them (the plan, *Clock trees*). The script also fails when the
derated latest arrival is not later than the underated one, since that
would mean the derates were not applied.

Routed figures
--------------

On the final database of ``clean-97f2350`` (release 1.2's design, with
its SPEF per corner), the script gives these figures at SS, the same in
func and capture (``insertion-97f2350``, 2 sessions at a time):

=========  ===============  ====================  ==============
domain     latest (ps)      insertion (ps)        spread (ps)
=========  ===============  ====================  ==============
clk_core   338.4            355.4, over 350       59.2
clk_net    298.9            313.9                 50.0
hclk       138.9            145.9 (185.1 on       28.6
                            scan_clk in capture)
=========  ===============  ====================  ==============

The latest derated clk_core sink is the clock pin of the macro of
``gen_bank[2]``, half 0. At FF every domain meets the limit (clk_core
247.3 ps). So the README's earlier "met: clk_core 338.4 ps" read the
insertion without the OCV that the limit is stated with.

The new checks were seen to fail on bad input. With every derated figure
set equal to the underated one in a copy of the figures, the script
fails each session with "derated insertion ... not above the
underated"; with a figures file that says ``derates none``, it fails
that session with "figures do not say that insertion is derated and
spread is not".

The latest path
---------------

The latest clk_core gate on the stored global routes of
``clean-97f2350``'s global-route database is ``_121593__group5``, an
ICGx5 at (74.6, 74.0) um, with 377.32 ps at its flops with derates
(``trial-ocv-path``, an OpenROAD session on that database with the func
constraints and ``estimate_parasitics -global_routing``). It lies in the
west half of the die, not in the northeast. Arrivals along its path (ps,
with derates):

===========================  ==================  ===========  ======  ======
cell                         master              at (um)      input   output
===========================  ==================  ===========  ======  ======
``u_clock_core.u_join``      INVx8               3.0, 3.0     ..      59.46
``wire13609``                BUFx12f             66.1, 46.7   74.10   98.09
``clkbuf_0_core_clk``        BUFx16f             122.6, 86.9  123.72  156.14
``clkbuf_1_0_0_core_clk``    BUFx12f             83.9, 76.1   165.55  188.92
``clkbuf_2_1_0_core_clk``    BUFx12f             58.8, 76.1   193.71  219.95
``clkbuf_5_12_0_core_clk``   BUFx12f, fanout 14  104.7, 76.1  238.49  265.77
``clkbuf_leaf_90_core_clk``  BUFx8               76.4, 73.4   295.57  334.60
``_121593__group5``          ICGx5               74.6, 74.0   335.69  370.21
===========================  ==================  ===========  ======  ======

The tree builder puts the root near the middle of the die, so every
sink pays the trunk from the corner, 64 ps from the controller's join
gate to the root's input over about 200 um with one repeater. Below the
root the path runs west, east and west again (x = 83.9, 58.8, 104.7,
76.4 um), and two of its nets carry 18.5 and 29.8 ps of wire delay.

Trials
------

Each trial read the gates' latest arrivals on a fresh global route with
derates (``balance_gates``, as the tree stage reads them), on
``clean-97f2350``'s databases, 3 threads. None of them was routed.

===================  ==================================================  ===========================================
trial                change                                              clk_core latest / 90% / median (ps)
===================  ==================================================  ===========================================
``trial-upsize-12``  on the tree database: buffers on the paths to the   385.67 / 366.22 / 350.79 before,
                     gates within 12 ps of the latest one size up (10    386.61 / 374.86 / 358.62 after;
                     clk_core, 18 clk_net), incremental global route     clk_net latest 337.09 to 356.95
``trial-upsize-25``  the same within 25 ps (111 and 64 buffers)          401.86 / 379.16 / 360.40 after
``trial-cts-base``   the tree stage's builder again on the detailed      387.89 / 369.45 / 353.43;
                     placement, unchanged settings, for reference        765 tree buffers
``trial-cts-d30``    ``-distance_between_buffers 30`` in place of 50     416.63 / 395.70 / 383.58;
                                                                         clk_net 362.15; 793 buffers
``trial-cts-big``    BUFx24 root, BUFx16f added to the buffer list       385.07 / 363.74 / 349.43; clk_net
                                                                         latest 340.39 with its earliest at
                                                                         253.15; hclk 164.43 (156.25); 443
                                                                         buffers
===================  ==================================================  ===========================================

Sizing up the buffers on the late paths made every gate later, the
median by 8 ps, on the incremental global route that followed. Closer
buffers added stages and delay. The larger root and buffers gave
clk_core 2.8 ps at its latest gate and 4 ps at its median, widened
clk_net's spread by 33 ps and made hclk 8 ps later, which is far from the 15 to 20 ps
that the limit needs. None of the three is kept.

Sizing the routed trunk
-----------------------

A fourth trial (``trial-eco-trunk``) changed only the masters of the
trunk and the root on the final database of ``clean-97f2350``, as an ECO
after routing would, and read the clock figures again with that run's SS
SPEF unchanged (``flow/clock_figures.tcl``, func). The wires keep their
extracted parasitics and the pins take the new masters' capacitance, so
the figures are estimates of what an ECO with its incremental routing
would give.

================================================  =========================
change                                            clk_core insertion (ps)
================================================  =========================
none                                              355.36
root BUFx16f to BUFx12f                           353.04
root to BUFx10                                    359.51
root to BUFx8                                     364.75
root to BUFx24                                    360.61
root to BUFx24, ``wire13609`` to BUFx16f          362.38
root to BUFx24, ``wire13609`` to BUFx24           366.47
``wire13609`` BUFx12f to BUFx16f                  357.20
``wire13609`` to BUFx8                            365.17
both first-level buffers BUFx12f to BUFx8         365.09
root to BUFx12f, first-level buffers to BUFx16f   354.72
================================================  =========================

The sizes that the tree builder chose are within 2.3 ps of the best
that this trunk and its wires allow, because a larger buffer slows its
driver on the long wire ahead of it by more than it gains. The tree is
late as a whole: 1,471 clk_core sinks lie above 345 ps with the derate,
so no repair of single branches can bring the latest to 350 ps. The
controller's join gate is kept from every repair and was not sized.

Buffer distance
---------------

The tree stage asks the builder for a buffer at least every 50 um
(``-distance_between_buffers 50`` in ``CTS_OPTIONS``), and 30 um made
every gate later (``trial-cts-d30`` above). The same trial with longer
distances (``trial-cts-distance``), on ``clean-97f2350``'s detailed
placement with everything else unchanged, read these latest, 90% and
median clk_core gates with derates on the fresh global route (ps):

========  ========================  ===================  =============
distance  clk_core latest / 90% /   clk_net latest /     clk_core path
(um)      median                    median               depth
========  ========================  ===================  =============
30        416.63 / 395.70 / 383.58  362.15 / 328.73      7 to 8
50        387.89 / 369.45 / 353.43  337.09 / 310.25      4 to 5
65        347.07 / 330.05 / 321.03  323.71 / 296.81      4 to 5
80        350.40 / 336.52 / 320.71  328.72 / 300.13      3 to 4
95        369.64 / 345.65 / 334.84  352.98 / 324.72      3 to 4
120       390.77 / 373.33 / 358.92  340.06 / 309.97      3 to 4
========  ========================  ===================  =============

At 65 and 80 um clk_core's latest gate comes about 40 ps earlier than at
50 um and its median about 33 ps earlier, and clk_net's 8 to 13 ps. The
path depth that the builder reports does not follow the gain (4 to 5 at
both 50 and 65 um), so why the tree at 50 um is slower has not been
found. hclk is the same at every distance (156.3 ps). These figures are
from the tree alone, before the balance step and the tree stage's hold
repair, and none of these trees was routed.

The same setting then went through the flow's own tree and global-route
stages (``trial-d65-grt``: ``make grt THREADS=8`` with
``-distance_between_buffers 65`` on the command line, in a clone of
1e12d6d whose build folder held ``clean-198291c``'s stages up to detailed
placement, so that only those two stages ran). The stages' logs compare
with ``clean-198291c``'s as follows (ps, with derates, on the stage's
global routes):

=================================================  ==================  ==============
figure                                             ``clean-198291c``   65 um
=================================================  ==================  ==============
balance step, gates padded in its first round      963                 665
clk_core latest gate after the stage               378.89              364.51
clk_net latest gate after the stage                325.72              333.51
hclk latest gate after the stage                   160.84              160.70
setup, worst, before the stage's repair            -6.33               -67.52
setup, worst, after the stage's repair             +60.11              +25.21
hold, worst, after the stage's repair              +15.01              +15.00
=================================================  ==================  ==============

The tree alone gained about 40 ps on ``clean-97f2350``'s placement, but
through the flow's stages on ``clean-198291c``'s placement clk_core's
latest gate gains 14 ps, while clk_net's comes 8 ps later and setup
keeps 35 ps less margin at this stage. Why the gain shrinks, whether in
the balance step's padding or in the hold repair, was not analyzed. The layout at 65 um was not routed. Its setup paths, and whether
the routed insertion then meets 350 ps with the release's 20 ps setup
goal, are for the next layout run.

Still open
----------

clk_core's insertion with the late derate stays over 350 ps, and it
stands in ``tb/pending`` (``clock_insertion``) with its figure. A buffer
distance of 65 um is the next attempt, in a layout run of its own,
together with the setup paths that it costs at the global-route stage.
The path above points further at the trunk and the root's place: a trunk
from the corner on M7 with placed repeaters, or a root nearer the latest
sinks.
