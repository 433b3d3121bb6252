Global-route estimate against extracted parasitics
==================================================

Run ``clean-cf3b408``
---------------------

At the end of the global-route stage the flow read setup +0.5 ps and hold
+15.0 ps, while sign-off on the extracted design of the same run read
setup -50.6 ps (func and capture, SS) and shift hold -10.8 ps (SS). We
timed the run's databases both ways, endpoint by endpoint, to find where
the 51 ps and 26 ps come from and how far a corrected RC table closes them.

The estimate is ``grt.odb`` loaded as ``load_stage`` does it (setRC.tcl
and the M8/M9 values), routed again with the stage's own
``global_route`` settings and timed by ``estimate_parasitics
-global_routing`` with both corners in one session. The extraction is
the final database with its SPEF, one corner a session and the SPEF read
before and after the SDC, as sign-off times it. That view gave sign-off's
figures to the last digit: setup -50.59 ps, hold 33.43 ps (func, SS),
29.88 ps (capture, SS), 5.34 ps (FF), -10.84 ps and -6.08 ps (shift, SS
and FF). Both views read run-time copies of the sequential Liberty without
the ICG cells' ``when`` condition, as sign-off does (see below).

For each mode and check we took the 200 worst endpoints of each view,
timed the union in both, and split the change in slack (extraction minus
estimate, negative where the estimate was optimistic) into data-path net
delay, cell delay, launch and capture clock latency, CRPR and the setup
or hold time. ``scripts/correlation.sh`` runs the sessions for one mode
and view, and ``scripts/correlation.py`` prints the summary and writes the
per-endpoint table. ``scripts/net_rc.py`` fits resistance and capacitance
per layer to the extracted nets against their routed length in the DEF.
For a new run (``RUN`` is its build folder), per mode::

    scripts/correlation.sh RUN func extracted OUT/func.extracted
    scripts/correlation.py OUT/func.extracted OUT/func.extracted --ends
    scripts/correlation.sh RUN func estimate OUT/func.estimate flow/rc.tcl OUT/func.extracted
    scripts/correlation.py OUT/func.estimate OUT/func.extracted --csv OUT/func.csv

The comparison stops with an error when a view's report is missing or
holds no paths (tried on a folder whose report held only an error line).

Where the gap comes from
------------------------

Per um, the kit's table is close to the extraction. Over the 51,013
routed signal nets longer than 1 um the fit gives these values, against
setRC.tcl's:

===== ============ ============= =============== ================
Layer Routed (um)  C (fF/um) fit C (fF/um) kit R (ohm/um) fit R (ohm/um) kit
===== ============ ============= =============== ================
M2    126,940      0.153         0.185           29.7             46.2
M3    222,045      0.156         0.154           31.3             36.3
M4    201,631      0.197         0.189           18.0             20.3
M5    68,839       0.166         0.172           19.0             19.3
M6    91,526       0.194         0.176           11.9             11.9
M7    6,691        0.160         0.147           12.5             12.5
===== ============ ============= =============== ================

The cuts fit 17.6 ohm (V1 to V3), 12.2 (V4, V5) and 8.5 (V6), which is
what setRC.tcl and sign-off already use. Summed over the nets, the
extraction reads 5% less capacitance and 11% less resistance than the
estimate on signal nets, and 18% and 21% less on clock nets. On the 538 data nets of the 200 worst
setup paths the median ratio of extracted to estimated capacitance is
0.94 (10% to 90%: 0.65 to 1.21), so detours do not explain the gap.

The setup gap sits on a few paths, not on the layers. The worst ones run
from the write crossbar's queue heads to the SRAM write-data registers
and to ``sd_data``, through repeater chains whose nets reach up to 67
sinks over 40 to 130 um. On those nets the routed tree gives the critical
sink up to twice the Elmore delay of the global-route tree.
On the worst endpoint (``gen_bank[1]...u_sram.wdata[108]``) the net
``net9976`` has 4.2 kohm and 7.0 fF extracted against 4.5 kohm and 7.3 fF
estimated, yet its Elmore delay to ``place9975/A``, pin loads included,
is 24.6 ps against 12.6 ps. The data path's net delay there is 57 ps
longer after extraction, and the data slew at the register costs 13 ps
more setup time.

The clock trees are estimated about 40 ps slow on both sides. That
largely cancels on register paths, but it leaves 3 to 4 ps less CRPR and
a few picoseconds between branches. It also moves the port paths, whose
delays count from a reference register that the SDC picks from the clock
arrivals that stand when it is read. The SRAM's 10% derate is in both
views and adds nothing to the gap.

Shift hold is a separate matter. The kit's ICG views time the clock arc
only ``when : "(ENA) + (!ENA * SE)"``, so with ``scan_en`` held high the
flow's timer leaves every register behind a clock gate unclocked in shift
mode, and it never sees the scan-input paths that sign-off fails
(``scan_in[1]`` to ``u_host_ingress.gen_addr[4]$_DFFE_PP_/SI``, -10.84 ps
at SS). With the kit's views our extraction session read 35.07 ps in
shift at SS, with the copies -10.84 ps.

The correction
--------------

``flow/rc.tcl`` raises the M2 and M3 resistance to 1.3 times the kit's and
takes the fitted capacitance on M3, M4, M6 and M7. We tried three other
tables on func: the fitted values alone made the estimate 28 ps optimistic
on average with a worst gap of -100 ps. M2 and M3 at 1.6 times left a
worst gap of -35 ps and a mean of +30 ps. The chosen table with V1 and V2
doubled gave -31 ps worst but +36 ps mean. The chosen table gave the
narrowest spread, and its worst estimated setup slack (-59.4 ps) lies
9 ps below the extraction's.

Extraction minus estimate (ps) on the union of the two views' 200 worst
endpoints. The bound is the value that 95% of those endpoints stay above:

======= ======== ============= ========= ======= ===== ====== ====== ====== ======= ====
Mode    Check    Table         Endpoints Worst   Bound Mean   Net    Cell   Clocks  CRPR
======= ======== ============= ========= ======= ===== ====== ====== ====== ======= ====
func    setup SS setRC.tcl     270       -63.7   -47.2 -3.6   -18.3  +11.8  +6.1    -3.4
func    setup SS rc.tcl        249       -38.7   -17.0 +21.7  +6.6   +11.6  +7.1    -3.4
func    hold SS  setRC.tcl     343       -15.9   -2.8  -1.2   -0.1   -1.5   +4.0    -4.0
func    hold SS  rc.tcl        322       -20.0   -2.7  -1.1   -0.1   -1.7   +4.4    -4.2
func    hold FF  setRC.tcl     365       -20.2   -9.1  -1.1   -0.1   -1.3   +3.4    -3.1
func    hold FF  rc.tcl        324       -23.2   -10.4 -1.3   -0.4   -1.6   +3.8    -3.3
capture setup SS setRC.tcl     268       -63.7   -47.2 -4.6   -18.8  +11.4  +5.9    -3.4
capture setup SS rc.tcl        248       -38.7   -17.0 +20.6  +6.2   +11.2  +6.9    -3.4
capture hold SS  setRC.tcl     344       -28.4   -3.5  -1.5   -0.1   -1.6   +3.7    -3.8
capture hold SS  rc.tcl        324       -33.0   -3.7  -1.5   -0.2   -1.8   +4.0    -4.0
capture hold FF  setRC.tcl     367       -24.6   -10.5 -1.4   -0.2   -1.3   +3.1    -3.0
capture hold FF  rc.tcl        325       -30.3   -12.9 -1.7   -0.5   -1.6   +3.4    -3.2
shift   hold SS  setRC.tcl     260       -36.0   -3.5  -1.9   -0.2   -2.0   +3.7    -3.8
shift   hold SS  rc.tcl        249       -49.2   -3.4  -1.9   -0.3   -2.2   +4.1    -4.0
shift   hold FF  setRC.tcl     222       -19.9   -10.5 -2.4   -0.3   -2.1   +2.6    -2.6
shift   hold FF  rc.tcl        230       -22.8   -12.9 -1.9   -0.5   -2.4   +3.6    -2.7
======= ======== ============= ========= ======= ===== ====== ====== ====== ======= ====

Net, cell, clocks (launch and capture latency together) and CRPR are
means over the endpoints. The setup and hold time moved less than 0.5 ps
on average. Shift setup has 289 ps of slack and is left out.

The correction roughly halves the setup tail, but the goal of 10 ps is
not met. After it, 26 of 249 setup endpoints stay more than 10 ps
optimistic, 8 more than 20 ps, and all of these are the write-data
paths above. A layer table cannot single out those trees. On hold,
the table changes little. The worst hold residuals are port paths
(``ahb_haddr[3]`` to ``u_ahb_regs.data_addr[1]``, -33.0 ps in capture at
SS, and ``scan_in`` to the write crossbar's scan inputs in shift, -49.2
ps), where the reference register's latency moves with the clock
estimate. Register-to-register hold at FF stays within -23 ps (SRAM
address pins of bank 0).

Margins at global route
-----------------------

With flow/rc.tcl in place, the setup repair at global route needs a
margin of 40 ps to cover the worst residual (-38.7 ps), and 17 ps covers
95% of the worst endpoints. We recommend 40 ps, because the misses
repeat on the same crossbar paths in every run. Without the table the
same rule gives 64 ps. For hold, 25 ps covers every register path at
both corners (-23.2 ps worst, -12.9 ps bound). The port paths need the
shift hold repair to see the registers behind clock gates first. Until
then a margin cannot cover them.

What the flow takes from it
---------------------------

The flow keeps the kit's RC table, and flow/rc.tcl is read only by the
comparison scripts. A layer table leaves the worst setup paths 39 ps
optimistic, and a 40 ps margin at global route would add buffers on every
path for the sake of a few crossbar trees. Those trees are shortened at
their source by register copies of the wide selects, and what remains is
repaired after routing on extracted parasitics by threshold swaps that
move no wire (the plan, *Repair margins*). The ``scan_in`` paths get their
own 41 ps hold margin after the tree, from the 25.8 ps that sign-off read
below the flow's last estimate. The next closure run is judged against
these figures.

What was not checked
--------------------

- The estimate here routes ``grt.odb`` again from scratch. Read from the
  guides stored in ``grt.odb``, ``estimate_parasitics -global_routing``
  reports EST-0026 (a pin without a route) on over a thousand pins and
  reads hold -1.7 ps in func, so we did not use it. The fresh route
  reads setup -15.1 ps where the stage itself, on its incremental routes,
  read +0.5 ps. The margins above rest on the fresh route.
- flow/rc.tcl was applied only to these timing sessions. No flow stage
  has been run with it, so its effect on repair and area is unknown.
- The fit and the table come from this one run. The 5% OCV derates are in
  both views, and the figures are SS and FF only.
- ``set_wire_rc`` feeds only the placement estimates, which were not
  correlated here.
- Endpoints that only one view's -to report reached are left out of the
  table (up to 134 of the estimate's own hold endpoints in shift).
