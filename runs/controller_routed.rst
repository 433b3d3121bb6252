Clock controllers on the routed netlist
=======================================

The controller pulse simulation was run on the final netlist of
``clean-cf3b408`` with the delays of the routed design, by
``make clock-controller-routed`` with that run's build folder. OpenSTA
read the final database and the SPEF of each corner and wrote SDF for the
whole design at SS and FF, with the port drivers of the func constraints,
``test_mode`` and ``scan_en`` left free, propagated clocks and no derating.
OpenSTA gives two values for each arc, so SS takes the larger and FF the
smaller. ``tests/clock_controller/cut.py`` then cut out the 49 cells of
``u_clock_core``, ``u_clock_net`` and ``u_clock_ahb`` and the 48 cells that
drive their inputs back to the ports (port and reset buffers, the scan_en
and scan_clk buffers on the way, the controllers' own logic gates that
synthesis named outside them, one tie cell), with 237 net delays. The
zero-delay bench ran on that cut, unchanged apart from the path delays
that it now learns.

Icarus takes neither the SDF's INTERCONNECT lines nor COND, and runs no
timing check. Each net delay therefore goes to a generated ``net_delay``
cell on its load pin, annotated through an IOPATH, and the conditions of
an arc are folded into one value. Icarus also read the SDF values in the
cell models' unit (ns) whatever the TIMESCALE line said, which first put
every delay 1,000 times too long and stopped every clock, so the cut's SDF
is written in ns. The kit models' 10 ps precision is raised to 1 fs, and
their ``ifnone`` lines on edge-sensitive paths, which Icarus rejects, are
dropped, since the conditional paths beside them cover every state.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - own path rise / fall (ps)
     - scan path rise (ps)
     - shortest high / low (ps)
     - half period (ps)
     - captures
   * - SS
     - clk_core
     - 40.2 / 47.8
     - 74.2
     - 452.0 / 436.9
     - 444.45
     - 500, two pulses 888.9 ps apart
   * - SS
     - clk_net
     - 47.1 / 54.0
     - 74.9
     - 506.9 / 493.1
     - 500
     - 500, two pulses 1,000.0 ps apart
   * - SS
     - hclk
     - 46.3 / 53.0
     - 74.0
     - 1,256.7 / 1,243.3
     - 1,250
     - n/a
   * - FF
     - clk_core
     - 22.7 / 25.0
     - 42.7
     - 446.8 / 442.1
     - 444.45
     - 500, two pulses 888.9 ps apart
   * - FF
     - clk_net
     - 26.4 / 29.0
     - 43.1
     - 502.6 / 497.4
     - 500
     - 500, two pulses 1,000.0 ps apart
   * - FF
     - hclk
     - 26.2 / 28.7
     - 42.7
     - 1,252.5 / 1,247.5
     - 1,250
     - n/a

Both corners passed: 3,400 mode switches and 400 resets in func, every
switch phase bin hit (1,440 of 1,440), 19,615 scan_clk rises checked on
each fast domain and 23,833 on hclk. The shortest pulses are the steady
ones. Every path falls later than it rises, so every low pulse is short
by that difference (7.6 ps on clk_core at SS), and no pulse at a switch
came shorter. The bench judges widths against half a period less that
steady difference.

With every arc of ``u_clock_core.u_pll_enable`` 500 ps longer, the PLL
gate's enable moved while the clock was high, and the run failed at both
corners with 190.9 ps high pulses, rises that follow neither clock and
three pulses in a capture.

Not checked here: setup, hold and recovery inside the controllers (Icarus
runs no timing check, and the kit's Liberty gives the asynchronous set and
reset arcs 0 ps), metastability (a synchronizer flop takes its D as it
stands at the edge), the clock trees below the controllers, and seeds
other than 1.
