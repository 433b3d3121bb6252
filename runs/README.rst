Runs
====

One row per run that decided something. Slack is setup WNS / TNS at the
SS corner in func mode (capture gives the same figures for clk_core and
clk_net), hold is the worst FF hold slack, all in ps. Figures after
placement use estimated parasitics and ideal clocks, and rest on the
typical-only SRAM model, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS / TNS
     - clk_net WNS / TNS
     - hold (FF)
     - overflow
     - DRC
     - cell area (um2, no macros)
     - record
   * - ``synth-lanes``
     - c696efa
     - synthesis, 4 settings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,516 to 10,748
     - *Lane setting and clock gating at first synthesis*
   * - ``place-l8``
     - working tree after c696efa (flow not yet committed)
     - detailed placement
     - -17.1 / -179.3
     - +5.5 / 0
     - -17.7
     - not routed
     - not routed
     - 18,770 placed (core 287.9 x 179.8 um)
     - *Placement at 8 and at 4 lanes*
   * - ``place-l4cg``
     - 7d8cbb0
     - detailed placement
     - +22.3 / 0
     - +50.3 / 0
     - -17.5
     - not routed
     - not routed
     - 12,573 placed (core 256.3 x 160.1 um)
     - *Placement at 8 and at 4 lanes*
   * - ``ci-ab64e86``
     - ab64e86
     - detailed placement, checks, early sign-off
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - same netlist as ``place-l4cg``
     - this table (notes below)
   * - ``cts-trials``
     - working tree before 5cc43c4 to d8f1869
     - clock tree only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree figures only
     - *Clock tree structure*
   * - ``first-pass``
     - RTL 91bc9d8, flow d8f1869 to e3de1dd
     - GDS, whole sign-off
     - -238 / -10,930 (sign-off, SS; +2.5 / 0 at global route)
     - met on the sign-off timer
     - -2.5 (sign-off, FF, shift output hold)
     - 0
     - 0 router markers
     - 25,419 before fill (86,460 cells)
     - *First pass to GDS*
   * - ``ci-81df8f7``
     - 81df8f7
     - detailed placement, checks, early sign-off
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - frozen RTL
     - this table (notes below)
   * - ``clean-1074824``
     - 1074824 (RTL 91bc9d8)
     - GDS, views, own scripts; sign-off stopped (memory)
     - not reached
     - not reached
     - not reached
     - 0
     - 0 router markers
     - 86,236 cells
     - *Clean passes after freeze*
   * - ``ci-be48c26``
     - be48c26
     - detailed placement, checks, early sign-off
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - synthesis of 9e5f7c3
     - this table (notes below)
   * - ``clean-5d3184c``
     - 5d3184c (RTL 91bc9d8)
     - GDS, whole sign-off
     - -50.6 / -731 (sign-off, SS)
     - not separated (the worst setup item is clk_core's)
     - -10.8 (sign-off, SS, shift); +5.3 at FF in func
     - 0
     - 0 router markers
     - 14,050 before fill (86,605 cells)
     - *Clean passes after freeze*
   * - ``clean-cf3b408``
     - cf3b408 (RTL 91bc9d8)
     - GDS, whole sign-off, own scripts, in one uninterrupted ``make signoff``
     - -50.6 / -731 (sign-off, SS)
     - not separated (the worst setup item is clk_core's)
     - -10.8 (sign-off, SS, shift); +5.3 at FF in func
     - 0
     - 0 router markers
     - 14,050 before fill (86,605 cells)
     - *Uninterrupted clean pass and repair on the routed database*
   * - ``eco-trial``
     - 0d09a82 (``make eco`` on the routed database of ``clean-cf3b408``)
     - repair on extracted parasitics; detailed routing stopped with a segmentation fault
     - +6.0 after sizing (its own timer, SS, func)
     - not separated
     - shift +3.1 after 19 buffers (its own timer)
     - not routed
     - not routed
     - 35 cells resized, 209 tie cells and 19 buffers added
     - *Uninterrupted clean pass and repair on the routed database*
   * - ``clean-99e6a73``
     - 99e6a73
     - GDS and sign-off to ``macros`` in one ``make signoff``; stopped once grid and lvs had a cause
     - -37.6 / -151.7 before the repair after routing, +11.0 / 0 after it (its extraction, SS)
     - not separated by the stage
     - func +2.2 (flow estimate, FF)
     - 0
     - 0 router markers; grid and lvs fail (tie supplies, router patches)
     - 101 cells swapped to SLVT; 20 TIELO and 237 TIEHI split
     - *Closure run*
   * - ``incr-f7269cb``
     - f7269cb (the build of ``clean-99e6a73``, stages up to routing reused by checksum)
     - repair after routing, fill, GDS, SPEF, views, whole sign-off, own scripts
     - +11.4 / 0 (sign-off, SS, func and capture)
     - +11.5 / 0 (sign-off, SS, func and capture)
     - func +2.4 and capture +2.4 at FF, +29.9 / +29.9 at SS; shift -0.1 at FF (1 endpoint), +29.9 at SS; 7,208 hold buffers
     - 0
     - 0 router markers; sign-off drc 3 of 3
     - 86,493 cells, 6.1% SLVT
     - *Closure run*
   * - ``ci-a38b7bd``
     - a38b7bd
     - ``.ci/run`` on a clean clone with an empty HOME, machine otherwise idle
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 10 of 10 steps in about 11 minutes
     - this table
   * - ``ci-b5338d7``
     - b5338d7
     - ``.ci/run`` on a clean clone with an empty HOME, beside ``clean-b5338d7``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 10 of 10 steps in about 14 minutes
     - this table
   * - ``clean-b5338d7``
     - b5338d7
     - ``make signoff`` on a clean clone, 8 threads: GDS, views, whole sign-off, own scripts
     - +13.6 / 0 (sign-off, SS, func and capture); -23.5 / -55.4 before the repair after routing
     - +15.5 / 0
     - +4.1 in every mode at FF; shift +28.8 at SS; 7,272 hold buffers
     - 0
     - 0 router markers; sign-off drc 3 of 3; slew 18 pins at SS, 13 at FF
     - 86,548 cells, 6.1% SLVT, 45 swaps
     - *Closure run*
   * - ``incr-e986e9c``
     - e986e9c (the build of ``clean-b5338d7``, stages up to routing reused by checksum)
     - repair after routing, fill, GDS, SPEF, views, whole sign-off, own scripts
     - +13.6 / 0
     - +15.5 / 0
     - as ``clean-b5338d7``
     - 0
     - 0 router markers; drc 3 of 3; slew 7 pins at FF
     - 47 swaps (2 for slew)
     - *Closure run*
   * - ``trial-fanout32``
     - working tree of e986e9c with a fanout limit of 32 in the placement repair
     - placement repair to global route on the build of ``clean-b5338d7``
     - +0.1 (global-route estimate)
     - not separated
     - +15.0 (estimate)
     - not reported
     - not routed (stopped by the memory limit)
     - 2,037 buffers in 635 nets at the placement repair
     - *Closure run*
   * - ``clean-effd88d``
     - effd88d
     - ``make signoff`` on a clean clone, 8 threads: GDS, views, whole sign-off, own scripts
     - +5.3 / 0 (sign-off, SS, func and capture); -26.9 / -160.7 before the repair after routing
     - +16.7 / 0
     - +5.2 in every mode at FF; shift +30.7 at SS; 7,830 hold buffers
     - 0
     - 0 router markers; drc 3 of 3; no slew miss; electrical failed on the stale slew row
     - 88,057 cells, 6.1% SLVT, 103 swaps (1 for slew); own scripts 7 of 10
     - *Closure run*
   * - ``clean-36cb123``
     - 36cb123
     - ``make signoff`` on a clean clone, 8 threads: GDS, views, whole sign-off, own scripts
     - +5.3 / 0 (sign-off, SS, func and capture); -26.9 / -160.7 before the repair after routing
     - +16.7 / 0
     - +5.2 in every mode at FF; shift +30.7 at SS; 7,830 hold buffers
     - 0
     - 0 router markers; drc 3 of 3; no slew miss; SIGNOFF PASS
     - 88,057 cells, 6.1% SLVT, 103 swaps; layout equal to ``clean-effd88d``; own scripts 8 of 10
     - *Closure run*
   * - ``trial-scan-en``
     - working tree of 36cb123 with the placement repair of 210758e (one comment line differs)
     - placement repair to the clock tree stages on the build of ``clean-b5338d7``, 4 threads
     - +1.0 (estimate after the tree)
     - not separated
     - +12.6 (estimate); 6,078 func hold buffers
     - not routed
     - not routed
     - 1,111 and 903 buffers in the two repair passes; scan_en at the controllers 55.3 to 90.4 ps
     - *Closure run*
   * - ``trial-clock-ndr``
     - d8380c2 (the rule), scratch scripts
     - the SS SPEF of ``clean-36cb123`` with the tree nets' R halved; global route of the ``trial-scan-en`` tree with and without the rule, 4 threads
     - +0.11 (global route, after repair, with the rule)
     - not separated
     - +15.00 (global route, estimate)
     - 0
     - not routed
     - clk_core latest gate 363.9 to 325.1 ps (scaled SPEF); 367.1 to 326.9 ps (global-route estimate)
     - *Closure run*
   * - ``clean-d8380c2``
     - d8380c2
     - ``make signoff`` on a clean clone, 8 threads; stopped in the tenth detailed-routing iteration
     - -0.59 / -0.94 after the tree (estimate); +0.23 at global route with the wide clock rule
     - not separated
     - +11.49 after the tree, +15.00 at global route (estimates); 5,946 func hold buffers after the tree
     - 0
     - 401 router violations after 10 iterations (2 h 44 min), not converging: the wide rule breaks the kit's width table
     - scan_en at the controllers 61.5 to 92.4 ps (placement estimate); 212 balance cells; clk_core latest gate 338.9 ps (estimate)
     - *Closure run*
   * - ``trial-clock-m6``
     - 907a677 (the setting), scratch script
     - global route of the tree stages' database of ``clean-d8380c2`` with the clock layers at M4 to M7 and at M6 and M7, no repair, 4 threads
     - not timed for setup
     - not timed
     - not timed
     - 0 either way
     - not routed
     - clk_core latest gate 373.2 to 345.1 ps, median 332.2 to 301.9 ps (global-route estimate)
     - *Closure run*
   * - ``trial-balance-25``
     - the tree stages of 907a677 with BALANCE_WINDOW = 25
     - tree and balance stages from the placement of ``clean-d8380c2``, 4 threads
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 666 delay cells; clk_core gates 308.4 to 338.9 ps (placement estimate), against 295.3 to 338.9 with the 40 ps window
     - *Closure run*
   * - ``incr-d1277f8``
     - d1277f8
     - the build of ``clean-d8380c2`` continued from the grt stage to the SPEF, 8 threads; routed controller simulation and clock targets only, no sign-off
     - +7.82 / 0 after 73 swaps on extracted parasitics (-13.94 / -63.50 before), flow's two-corner session
     - not separated
     - -0.65 in the flow's session; func at FF alone -0.7 at two SRAM write-data pins (typical-only model)
     - 0
     - 0 router markers after six iterations
     - routed controller simulation PASS at SS and FF; clk_core 344.2 ps insertion, 81.5 ps spread at SS (spread misses by 1.5 ps)
     - *Closure run*
   * - ``clean-536a157``
     - 536a157
     - ``make signoff`` on a clean clone, 8 threads: GDS, views, whole sign-off, own scripts, 2 h 15 min
     - +6.1 / 0 (sign-off, SS, func and capture); -30.33 / -84.64 before 150 swaps on extracted parasitics
     - +12.7 / 0
     - +1.5 at FF in func and capture (SRAM write data, typical-only model) and in shift; 7,583 hold buffers. Corrected on a later reading of the sign-off reports: the +1.5 ps path is a scan hop between two write-data registers, flop to flop, and the closest hold at an SRAM pin is +5.1 ps
     - 0
     - 0 router markers after nine iterations; drc 3 of 3; SIGNOFF PASS
     - 14,120 (sign-off); 86,599 cells, 5.8% SLVT; clk_core 331.0 ps insertion and 74.3 ps spread at SS; own scripts 10 of 10
     - *Closure run*
   * - ``grt-b041601``
     - b041601
     - ``make grt THREADS=4`` from a copy of the ``clean-536a157`` build: global route
     - +0.12 after repair (estimate); -85.1 / -8,597 before it
     - +1.7 / 0 (reloaded grt.odb, estimate)
     - not routed; 7,052 hold buffers through global route
     - not routed
     - not routed
     - 25,498 after global route
     - *Write crossbar select distribution*
   * - ``release-536a157``
     - 536a157 (build), 04fda01 (record and pending list)
     - ``signoff run signoff/a2a_seq.toml --release`` on the build of ``clean-536a157``, 8 cores, 36 min
     - +6.1 / 0
     - +12.7 / 0
     - +1.5
     - 0
     - drc 3 of 3
     - record 19 of 19; SIGNOFF PASS, 28 passed
     - *Closure run*
   * - ``bench-reset-status``
     - 79a72b0 (run on the same design.json before the commit)
     - ``signoff run signoff/a2a_seq.toml --only design,bench,coverage,mutants -j 2`` on the RTL, 15 min
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - design 14 of 14, bench 18 of 18, coverage and mutants as on ``clean-536a157``; the 12 runs took 9.06 s
     - this table (notes below)
   * - ``eco-recovery-536a157``
     - this row's commit, on the build of ``clean-536a157``
     - ``make eco`` and ``make final`` with SLVT to LVT recovery at a 30 ps margin, 4 threads
     - +6.09 worst setup (func, SS, ECO parasitics), as before
     - not split by clock
     - +1.54 (func, ECO parasitics), as before
     - not rerouted
     - not run
     - 86,599 cells, 3.7% SLVT (5.8% before); power 89.395 mW against 89.453, an estimate on the SPEF and activity of ``clean-536a157``
     - *Power by class and threshold recovery*
   * - ``clean-fd4d76f``
     - fd4d76f
     - ``make signoff THREADS=8`` on a clean clone, 3 h 9 min; route 56 min, peak 33.4 GB
     - +30.8 / 0
     - +35.6 / 0
     - +2.6
     - 0
     - 0 router markers after eight iterations; drc 3 of 3; SIGNOFF FAIL on the power goal (89.69 mW against at most 89.45)
     - 14,153 (sign-off); 86,852 cells, 7,627 hold buffers; clk_core 344.8 ps insertion and 85.5 ps spread at SS (missed); own scripts 10 of 14
     - *Release 1.1 runs*
   * - ``release-fd4d76f``
     - fd4d76f (build), 9113e44 (record and pending list)
     - ``signoff run signoff/a2a_seq.toml --release`` on the build of ``clean-fd4d76f``, 8 cores, 41 min
     - +30.8 / 0
     - +35.6 / 0
     - +2.6
     - 0
     - drc 3 of 3
     - record 19 of 19; SIGNOFF FAIL, 27 passed, failed: goals (power_mw 89.69 against at most 89.45)
     - *Release 1.1 runs*
   * - ``trial-eco-clock``
     - 6fbf461 scripts on the route database of ``clean-fd4d76f``
     - ``flow/eco_clock.tcl``, then the clock part of ``flow/eco.tcl``, 4 threads, 2 min and 5 min
     - +14.9 / 0 (extracted, before and after)
     - not reported
     - +2.6 before, +4.5 after
     - routed
     - routed
     - clk_core spread at SS 85.5 to 80.2 ps with 402 clock cells to LVT
     - *Clock spread repair on the routed tree*
   * - ``trial-hold-cells``
     - c811015 settings on the detailed placement of 6fbf461
     - ``make grt THREADS=4``, beside the tree stage of 6fbf461 at 8 threads
     - +60.1 (estimate after the global-route repairs)
     - included
     - +15.0 (estimate)
     - 0
     - not routed
     - 3,186 hold buffers, all HB4xp67, where BUFx2 alone took 6,232 at the tree stage
     - *Delay cells for the hold repairs*
   * - ``ci-bb1303f``
     - bb1303f
     - ``.ci/run`` on a clean clone with an empty HOME, beside ``trial-eco-clock`` at 4 threads
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 671 s, with the macro enable gates
     - this table
   * - ``clean-c811015``
     - c811015 (build), 2535d86 before the swap stage (pending list, documents)
     - ``make signoff THREADS=8`` on a clean clone, 3 h 19 min; route 57 min, peak 33.1 GB
     - +29.4 / 0
     - +44.5 / 0
     - +6.3
     - 0
     - 0 router markers after eight iterations; drc 3 of 3; SIGNOFF PASS, 27 passed
     - 13,966 (sign-off); 83,061 cells, 3,186 hold buffers; 77.77 mW; clk_core 336.7 ps insertion and 73.8 ps spread at SS; own scripts 14 of 14
     - *Release 1.1 runs*
   * - ``release-c811015``
     - c811015 (build), 2535d86 (record and pending list)
     - ``signoff run signoff/a2a_seq.toml --release -j 8`` on the build of ``clean-c811015``, 53 min
     - +29.4 / 0
     - +44.5 / 0
     - +6.3
     - 0
     - drc 3 of 3
     - record 19 of 19; SIGNOFF PASS, 28 passed
     - *Release 1.1 runs*
   * - ``ci-e3789ea``
     - e3789ea
     - ``.ci/run`` on a clean clone with an empty HOME, beside ``release-c811015``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 724 s
     - this table
   * - ``bench-hclk-capture``
     - 8876785 (bench), netlists of ``clean-c811015``
     - ``signoff run signoff/a2a_seq.toml --only function -j 4``, 29 min; tests/scan/run.sh on the routed netlist with ``u_clock_ahb.u_gate1`` pin B tied low
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - design, bench, coverage, gatesim and mutants pass; mutants 28 of 30 (survivors 0 and 30), 20 of 20; scan simulation fails on the fault (SCAN FAIL, 9 errors)
     - *The hclk domain in capture mode*
   * - ``ci-2535d86``
     - 2535d86
     - ``.ci/run`` on a clean clone with an empty HOME, beside the swap stage of ``clean-c811015``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 646 s
     - this table
   * - ``ci-b749ca1``
     - b749ca1
     - ``.ci/run`` on a clean clone with an empty HOME, beside the ``--release`` run of ``clean-fd4d76f``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 680 s
     - this table
   * - ``ci-fd4d76f``
     - fd4d76f
     - ``.ci/run`` on a clean clone with an empty HOME, beside the synthesis and placement of ``clean-fd4d76f`` at 8 threads
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 610 s
     - this table
   * - ``ci-63ee719``
     - 63ee719
     - ``.ci/run`` on a clean clone with an empty HOME, machine otherwise idle
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 573 s
     - this table
   * - ``ci-7d3de57``
     - 7d3de57
     - ``.ci/run`` on a clean clone with an empty HOME, machine otherwise idle
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 670 s
     - this table
   * - ``ci-6bf391f``
     - 6bf391f
     - ``.ci/run`` on a clean clone with an empty HOME, machine otherwise idle but for a short tree-stage trial
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 687 s
     - this table
   * - ``ci-2e5a469``
     - 2e5a469
     - ``.ci/run`` on a clean clone with an empty HOME, beside the routing of ``incr-d1277f8``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 964 s, with the clock layers at M6 and M7
     - this table
   * - ``ci-fe2f04c``
     - fe2f04c
     - ``.ci/run`` on a clean clone with an empty HOME, beside the routing of ``clean-d8380c2``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 932 s
     - this table
   * - ``ci-e7f8435``
     - e7f8435
     - ``.ci/run`` on a clean clone with an empty HOME, beside the routing of ``clean-36cb123``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in about 14 minutes
     - this table
   * - ``ci-5f4b12e``
     - 5f4b12e
     - ``.ci/run`` on a clean clone with an empty HOME, machine otherwise idle
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 746 s; the group with the 8-lane bench and reset_status is the longest
     - this table
   * - ``ci-ca1b286``
     - ca1b286
     - ``make ci THREADS=6`` on a clean clone with an empty HOME, beside the closure run
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 10 of 10 steps in about 11 minutes
     - *CI time*
   * - ``ci-0d09a82``
     - 0d09a82
     - detailed placement, checks, early sign-off
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - synthesis of 9e5f7c3
     - this table (notes below)
   * - ``ci-a4989d0``
     - a4989d0
     - legalized stitched placement, checks, early sign-off
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - synthesis of 9e5f7c3
     - *CI time*
   * - ``controller-estimate``
     - cb5af3c
     - scratch copy of the ``clean-536a157`` final database with the new controller output stage, routed controller simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - release 1.0 plus 6 cells
     - *Controller output stage*
   * - ``trial-port-branch``
     - side branch off c3f3ded, not merged
     - tree stage and global route of the ``clean-536a157`` build, 4 threads
     - +0.28 / 0 worst of both clocks after the global-route repair (-89.66 before it), not split by clock
     - see clk_core
     - +15.00 at the global-route estimate; 7,982 hold buffers
     - 0
     - not routed
     - 25,560 (global route, ``report_design_area``)
     - *Trial trial-port-branch*
   * - ``trial-margin-40``
     - c3f3ded with ``SETUP_MARGIN=40``
     - placement repair to global route of the ``clean-536a157`` build, 3 threads
     - +31.5 / 0 worst of both clocks after the global-route repair (-24.0 before it)
     - see clk_core
     - +13.6 at the global-route estimate
     - 0
     - not routed
     - 25,561 (global route)
     - *Release 1.1 runs*
   * - ``trial-margin-60``
     - c3f3ded with ``SETUP_MARGIN=60``
     - placement repair to global route of the ``clean-536a157`` build, 3 threads
     - +53.0 / 0 worst of both clocks after the global-route repair (-6.9 before it)
     - see clk_core
     - +15.0 at the global-route estimate
     - 0
     - not routed
     - 25,546 (global route)
     - *Release 1.1 runs*
   * - ``eco-lookup-536a157``
     - aeeb415's flow/eco.tcl on the routed database of ``clean-536a157``
     - swap stage only, 4 threads
     - -30.33 before the swaps, +28.08 after 892 (ECO extraction, worst of both clocks)
     - see clk_core
     - +1.54 (ECO extraction)
     - not rerouted
     - not run
     - not measured; 1,850 cells back to LVT
     - *Release 1.1 runs*
   * - ``views-c811015``
     - this row's commit, on a copy of the build of ``clean-c811015``
     - ``make views`` and ``make check-views THREADS=4``: Liberty views per mode, 19 min 27 s and 3 min 41 s
     - not timed
     - not timed
     - not timed
     - not rerouted
     - not run
     - worst view difference 1.05 ps in func and capture, 4.45 ps in shift (``scan_en``); check PASS
     - *Liberty views for the test modes*
   * - ``trial-read-select``
     - e94aa1b, on a copy of the ``clean-c811015`` build
     - global route, 4 threads (synthesis and every stage rerun)
     - +34.9 (global route, after its repair)
     - +60.5
     - +15.0 (flow's estimate); 2,691 hold buffers
     - 0
     - not routed
     - 25,352 (global route)
     - *Read crossbar select distribution and slew*
   * - ``trial-slew-limit``
     - e84a633, from the placement repair on ``trial-read-select``'s build
     - global route, 4 threads
     - +60.3 (global route, after its repair)
     - +60.4
     - +15.0 (flow's estimate); 2,676 hold buffers; worst estimated slew 204.7 ps
     - 0
     - not routed
     - 25,440 (global route)
     - *Read crossbar select distribution and slew*
   * - ``trial-scan-enable``
     - f8fcef1, from the stitch stage on the stage databases of ``clean-c811015``
     - global route, 4 threads, 29 min
     - +37.7 / 0 (global route, all clocks)
     - see clk_core
     - +15.0 (flow's estimate)
     - 0
     - not routed
     - 25,264 (global route)
     - *scan_en timed in shift*
   * - ``trial-scan-enable-signoff``
     - the build of ``trial-scan-enable``, continued on a clone of ee32102
     - whole sign-off, 6 threads
     - +33.3 (swap stage's extraction)
     - see clk_core
     - -2.0 (sign-off, FF, SRAM ``wd_in[125]``, every mode)
     - 0
     - 0 router markers
     - not read
     - *scan_en timed in shift*
   * - ``trial-integration``
     - 99494b0 (scan_en tree before the port-buffer change, read crossbar select copies, 256 ps repair slew), clean build
     - global route, 6 threads, 38 min
     - +60.1 / 0 (global route, all clocks; +2.8 before its repair)
     - see clk_core
     - +15.0 (flow's estimate); 2,890 hold buffers (2,607, 101, 4, 178)
     - 0
     - not routed
     - 25,367 (global route); worst estimated slew 206.8 ps at SS
     - *scan_en timed in shift*
   * - ``ci-518e925``
     - 518e925
     - ``.ci/run`` on a clean clone with an empty HOME, beside the sign-off of ``trial-scan-enable-signoff``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 746 s
     - this table
   * - ``ci-10622b0``
     - 10622b0
     - ``.ci/run`` on a clean clone with an empty HOME
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 706 s
     - this table
   * - ``ci-a7ea2c3``
     - a7ea2c3
     - ``.ci/run`` on a clean clone with an empty HOME, beside the synthesis and placement of ``clean-6bc2a4d``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 564 s
     - this table
   * - ``trial-shift-reference``
     - cad0cbd
     - tree stage and global route of the ``clean-c811015`` build, 4 threads
     - +10.9 / 0 (``flow/report.tcl``, placement estimate on ``grt.odb``); +0.47 worst of both clocks after the global-route repair (-32.09 before it)
     - +46.1 / 0 (``flow/report.tcl``)
     - +15.00 at the global-route estimate; 3,237 hold buffers (shift repair 65, global route 414)
     - 0
     - not routed
     - 25,368 (global route, ``report_design_area``)
     - *Delay cells behind the output ports*
   * - ``trial-scan-balance``
     - cad0cbd plus a stage of delay cells on the scan_clk branches (working tree, not kept)
     - tree stage and global route of the ``clean-c811015`` build, 4 threads
     - +48.9 / 0 (``flow/report.tcl``); +60.13 after the global-route repair (-0.13 before it)
     - +46.1 / 0 (``flow/report.tcl``)
     - +15.00 at the global-route estimate; 2,948 hold buffers (shift repair 26, global route 164)
     - 0
     - not routed
     - 25,335 (global route)
     - *Delay cells behind the output ports*
   * - ``eco-hold-run17``
     - 9a41d57, on a copy of run17's build (ee32102)
     - swap stage rerun from run17's route.odb with the hold repair (4 threads, incremental route 8 threads, about 30 min, peak 35.1 GB), then final, GDS and SPEF; sign-off slack, routing and drc
     - +33.7 / 0 (sign-off, SS)
     - +33.6 / 0
     - +6.6 (-2.0 on run17)
     - not reported
     - 0 router markers; routing 6 of 6, drc 3 of 3
     - not measured; 3 HB1xp67 added; 27 untouched nets rerouted; clk_core 349.9 ps insertion and 79.3 ps spread at SS
     - *Hold repair after routing*
   * - ``clean-6bc2a4d``
     - a7ea2c3 (synthesis to placement), 6bc2a4d from the tree stage, clean clone
     - ``make signoff THREADS=8``, stopped in the swap stage's hold repair
     - +50.4 / 0 (global route, all clocks, after its repair); +24.9 on the swap stage's extraction before the swaps, +30.5 after them
     - see clk_core
     - +15.0 (global-route estimate); +7.3 at FF in func on the swap stage's extraction; ``scan_out[15]`` +2.37 at FF in shift; 3,330 hold buffers
     - 0
     - 0 router violations, 56 min, peak 33.2 GB
     - 25,564 (global route); 3,081 balance cells; clk_core 385.2 ps insertion, 96.6 ps spread at SS (swap stage)
     - *Clock balance on global routes*
   * - ``trial-balance-grt``
     - c799425, on a copy of ``clean-6bc2a4d``'s build, from the tree stage
     - ``make signoff THREADS=8``, to the swap stage's clock figures
     - +60.0 / 0 (global route, all clocks, after its repair)
     - see clk_core
     - +15.0 (global-route estimate); 2,938 hold buffers
     - 0
     - 0 router violations, 65 min, peak 33.2 GB
     - 1,562 balance cells; clk_core 350.16 ps insertion (0.16 ps over), 72.56 ps spread at SS; clk_net 315.51 and 67.53 ps (swap stage)
     - *Clock balance on global routes*
   * - ``trial-unpad``
     - 2560e98's global-route stage, on a copy of ``trial-balance-grt``'s tree database
     - global-route stage alone (``flow/grt.tcl``, 6 threads)
     - +60.03 / 0 (global route, all clocks, after its repair)
     - see clk_core
     - +15.00 (global-route estimate); 187 hold buffers from this stage; shift +12.81 on a fresh global route
     - 0
     - not routed
     - 87 delay cells taken out; latest clk_core gate 395.10 to 377.32 ps on the stage's routes, with derates
     - *Clock balance on global routes*, *Late delay cells*
   * - ``clean-988e534``
     - ebc4a01 (synthesis to the tree stage), 2560e98 (global route to views), 988e534 (sign-off), clean clone
     - ``make signoff THREADS=8``: sign-off FAIL on rtl alone (26 passed), own scripts 13 of 13
     - +35.0 / 0 (sign-off, SS); +33.37 on the swap stage's extraction before the swaps
     - +59.7 / 0
     - +6.5 in every mode; 2,955 hold buffers (2,718 func, 50 shift, 187 global route, 0 after routing)
     - 0
     - 0 router violations, 62 min, peak 33.2 GB; sign-off routing 6 of 6, drc 3 of 3
     - 14,009 (sign-off); 85,126 routed cells; clk_core 338.4 ps insertion and 59.2 ps spread at SS; 78.52 mW; worst slew 255.5 ps
     - *Release 1.2 run*
   * - ``release-988e534``
     - 988e534, on ``clean-988e534``'s build, with its runs/signoff.csv
     - ``signoff run --release -j 8``, 58 min: SIGNOFF PASS, 28 passed
     - +35.0 / 0 (sign-off, SS)
     - +59.7 / 0
     - +6.5 in every mode
     - 0
     - routing 6 of 6, drc 3 of 3
     - rtl 7 of 7; record 19 of 19; goals 9 of 9
     - *Release 1.2 run*
   * - ``rtl-988e534``
     - b373253, whose RTL, design.json and sign-off configuration are 988e534's, on ``clean-988e534``'s build
     - ``signoff run --only rtl -j 2``, machine otherwise idle
     - not reported
     - not reported
     - not reported
     - not routed here
     - not routed here
     - rtl 7 of 7 in 366 s; 30 of 66,768 points on random cycles
     - *Release 1.2 run*
   * - ``rtl-c811015``
     - c811015, on ``clean-c811015``'s build
     - ``signoff run --only rtl -j 2`` with sign-off 1.6d
     - not reported
     - not reported
     - not reported
     - not routed here
     - not routed here
     - rtl 7 of 7 in 332 s
     - *Release 1.2 run*
   * - ``ci-5530afe``
     - 5530afe
     - ``.ci/run`` on a clean clone with an empty HOME, after ``release-988e534``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 726 s
     - this table
   * - ``ci-988e534``
     - 988e534
     - ``.ci/run`` on a clean clone with an empty HOME, held to four cores (``taskset``) beside the sign-off of ``clean-988e534``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 1,567 s (on four cores)
     - this table
   * - ``ci-d015e10``
     - d015e10
     - ``.ci/run`` on a clean clone with an empty HOME, beside the swap stage of ``trial-balance-grt``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 701 s
     - this table
   * - ``ci-76a3647``
     - 76a3647
     - ``.ci/run`` on a clean clone with an empty HOME
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 691 s
     - this table
   * - ``ci-a054748``
     - a054748
     - ``.ci/run`` on a clean clone with an empty HOME, beside ``trial-balance-grt``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 12 of 12 steps in 587 s
     - this table
   * - ``clean-97f2350``
     - 97f2350, clean clone
     - ``make signoff THREADS=8``, 3 h 27 min: SIGNOFF PASS, 27 passed; ``flow/signoff.sh`` 14 of 14
     - +35.0 / 0 (sign-off, SS)
     - +59.7 / 0
     - +6.5 in every mode
     - 0
     - 0 router violations, 62 min, peak 33.4 GB; routing 6 of 6, drc 3 of 3
     - 14,009 (sign-off); runs/signoff.csv as committed; clk_core 338.4 ps latest, 59.2 ps spread at SS
     - *Release 1.2 run*, *Second full run*
   * - ``clean-198291c``
     - 198291c, clean clone
     - ``make signoff THREADS=8``, 3 h 41 min: SIGNOFF PASS, 27 passed; ``flow/signoff.sh`` 12 of 14 (clock targets and routed controller simulation fail on listed misses)
     - +32.9 / 0 (sign-off, SS)
     - +65.6 / 0
     - +7.53 in func and shift, +7.45 in capture
     - 0
     - 0 router violations, 57 min, peak 32.9 GB; one hold delay cell routed after the swap stage; routing 6 of 6, drc 3 of 3
     - 13,938 (sign-off); clk_core 359.4 ps insertion with the late derate (342.3 ps without), 57.2 ps spread at SS
     - *Layout of 198291c*
   * - ``controller-198291c``
     - the controller bench after 198291c, on ``clean-198291c``'s final netlist
     - routed controller simulation, SS and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL on ``controller_pulse_width`` alone: clk_core high 443.755 ps at SS, 0.695 ps short; the bench of 198291c had also counted one scan_clk pulse in func at SS
     - *Layout of 198291c*
   * - ``release-97f2350``
     - 97f2350, on ``clean-97f2350``'s build, with its runs/signoff.csv
     - ``signoff run --release -j 8``, 46 min: SIGNOFF PASS, 28 passed
     - +35.0 / 0 (sign-off, SS)
     - +59.7 / 0
     - +6.5 in every mode
     - 0
     - routing 6 of 6, drc 3 of 3
     - rtl 7 of 7 (1,976 s); record 19 of 19; goals 9 of 9
     - *Release 1.2 run*, *Second full run*
   * - ``insertion-97f2350``
     - 37b7ee5's ``scripts/clock_targets.py`` on ``clean-97f2350``'s final database and SPEF
     - clock targets, 2 sessions at a time
     - not reported
     - not reported
     - not reported
     - not routed here
     - not routed here
     - clk_core insertion with the late derate 355.4 ps at SS (338.4 without), over 350; clk_net 313.9, hclk 145.9
     - *Clock insertion with the late derate*
   * - ``trial-ocv-path``
     - an OpenROAD session on ``clean-97f2350``'s global-route database
     - clock path read
     - not reported
     - not reported
     - not reported
     - 0 (the stage's own)
     - not routed
     - latest clk_core gate 377.32 ps with derates; root at (122.6, 86.9) um; 64 ps of trunk from the join gate to the root
     - *Clock insertion with the late derate*
   * - ``trial-upsize-12``, ``trial-upsize-25``
     - sessions on ``clean-97f2350``'s tree database, 3 threads
     - tree buffers on the late paths sized up, global route
     - not reported
     - not reported
     - not reported
     - not read
     - not routed
     - clk_core latest 385.67 to 386.61 and 401.86 ps, median 350.79 to 358.62 and 360.40 ps, with derates
     - *Clock insertion with the late derate*
   * - ``trial-cts-base``, ``trial-cts-d30``, ``trial-cts-big``
     - the tree builder on ``clean-97f2350``'s detailed placement, 3 threads
     - tree builder and global route
     - not reported
     - not reported
     - not reported
     - not read
     - not routed
     - clk_core latest 387.89, 416.63 and 385.07 ps with derates
     - *Clock insertion with the late derate*
   * - ``trial-eco-trunk``
     - trunk and root masters changed on ``clean-97f2350``'s final database, its SS SPEF unchanged, 1 thread a session
     - clock figures, func at SS
     - not reported
     - not reported
     - not reported
     - not read
     - not routed
     - clk_core insertion 355.36 ps with derates unchanged; best 353.04 ps (root BUFx12f), every larger trunk or root later (up to 366.47 ps); estimates
     - *Clock insertion with the late derate*, *Sizing the routed trunk*
   * - ``trial-cts-distance``
     - the tree builder on ``clean-97f2350``'s detailed placement with ``-distance_between_buffers`` 65, 80, 95 and 120 um, 3 threads
     - tree builder and global route
     - not reported
     - not reported
     - not reported
     - not read
     - not routed
     - clk_core latest 347.07, 350.40, 369.64 and 390.77 ps with derates, against 387.89 ps at 50 um
     - *Clock insertion with the late derate*, *Buffer distance*
   * - ``trial-d65-grt``
     - 1e12d6d with ``-distance_between_buffers 65`` on make's command line, ``clean-198291c``'s stages to detailed placement reused, 8 threads
     - global-route stage
     - +25.21 (stage log, after its repair; -67.52 before it)
     - not reported
     - +15.00 (stage log)
     - 0
     - not routed
     - clk_core latest gate 364.51 ps with derates (378.89 on ``clean-198291c``), clk_net 333.51 (325.72)
     - *Clock insertion with the late derate*, *Buffer distance*
   * - ``controller-97f2350``
     - ``tests/clock_controller/routed.sh`` of bf785a6, without its check for unreadable figures, on ``clean-97f2350``'s final netlist
     - routed controller simulation, SS and FF
     - not reported
     - not reported
     - not reported
     - not routed here
     - not routed here
     - FAIL as listed (``controller_pulse_width``): clk_core high 443.656 ps at SS, 0.794 ps short
     - tb/pending
   * - ``bench-0ad6708``
     - 0ad6708, clean clone
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4``
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - design 14 of 14, bench 18 of 18, coverage 3 of 3, mutants 2 of 2 with survivors 0 and 30
     - this table
   * - ``ci-5199426``
     - 5199426
     - ``make ci THREADS=4`` on a clean clone with an empty HOME, beside the swap stage of ``clean-97f2350``
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps (the 8-lane step is gone)
     - this table
   * - ``ci-b427adb``
     - b427adb
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 593 s
     - this table
   * - ``ci-2d0dbd3``
     - 2d0dbd3
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 567 s
     - this table
   * - ``ci-1e12d6d``
     - 1e12d6d
     - ``.ci/run`` on a clean clone with an empty HOME, with two tree-stage trials of 3 threads beside it
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 554 s
     - this table
   * - ``ci-a144949``
     - a144949
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running
     - not reported by CI
     - not reported by CI
     - not reported
     - not routed
     - not routed
     - 11 of 11 steps in 527 s
     - this table

``ci-ab64e86`` is ``.ci/run`` on a clean clone with an empty HOME: 7 of 8
steps passed in about 11 minutes. ``signoff run --early`` on the placed
database passed lock, placement, sdc (32 items), constrained (26) and
exceptions (3) in all three modes, ``check_setup`` was clean in func,
shift and capture, check_placement and check_power_grid on VDD and VSS
passed, and the floorplan check passed 23 of 23. The one failing step was
the bench sign-off: its three reset runs (``reset_alone`` and both
``reset_sweep``) fail on ``ahb_hreadyout`` being low through the reset
release, which the interface specification allows and the bench does not
yet expect.

``ci-c087f5d`` is ``.ci/run`` on a clean clone with an empty HOME after
the bench passed: 8 of 8 steps passed in about 20 minutes. The bench
sign-off passed lock, design and bench (18 of 18 items) and left mutants
open at 25 of 30 over all modules against a bar of 26 (control 18 of 20),
a miss listed in ``signoff/pending``. The early sign-off, the checks in
every mode and the floorplan check passed as in ``ci-ab64e86``.

After ``ci-c087f5d`` the bench gained a wrap run (random shapes with ranks
near P - 1 and large blocks) and a rate check in the workload, and the AHB
master follows the reset wait. On the final bench, ``signoff run --only
lock,design,bench,mutants`` passed every check: bench 18 of 18, mutants
26 of 30 over all modules and 19 of 20 in control logic; the 8-lane build
passed 8 of 8. The RTL and the flow are unchanged since ``ci-c087f5d``.

``ci-81df8f7`` is ``.ci/run`` on a clean clone with an empty HOME at the
RTL freeze, with the routed run using the other cores: 10 of 10 steps
passed in about 45 minutes. The bench sign-off passed design, bench (18
of 18), coverage (99.18% of lines, 98.16% of branches) and mutants (27 of
30, 20 of 20; lock is not applicable in a clone without the locked
folder); the 8-lane bench passed 8 of 8; the early sign-off passed
placement, sdc, constrained (26 of 26) and exceptions; check_setup was
clean in every mode; the floorplan and scan check passed 24 of 24.

``ci-be48c26`` is ``.ci/run`` on a clean clone with an empty HOME after
the synthesis change and the second clock tree, with two routed runs
using the other cores: 10 of 10 steps passed in 60 minutes. Bench 18 of
18 with the new ``reset_alone`` cases for review rows C1 to C3, coverage
and mutants passed.

``ci-0d09a82`` is ``.ci/run`` on a clean clone with an empty HOME: 10 of
10 steps passed in 55 minutes (bench sign-off with bench 18 of 18,
coverage and mutants; reference model tests; 8-lane bench; controller
netlist simulation; turnaround; flow to detailed placement; checks in
every mode; four-state reset simulation; early sign-off; floorplan and
scan check).

``ci-a4989d0`` is ``make ci THREADS=4`` on a clean clone, with the three
groups side by side and the flow stopped at the legalized stitched
placement: 10 of 10 steps passed in 15.4 minutes on a loaded machine,
against 97 minutes for the same steps one at a time (*CI time*).

``bench-reset-status`` put ``+test=reset_status`` under the sign-off.
With both of its ideal seeds added to the twelve bench runs, the bench
passed all 14 runs, but the design check failed::

    fail bench/runs: 14 runs (at most 12)

The two seeds gave the same outcome (47 STARTs held, 23 ended with
``ERROR`` = 5, 19,784 cycles), since the seed only draws the ranks, so
one run carries the test. ``+test=reset_status +seed=1`` took the place
of ``+test=reset_sweep +seed=2``, which caught no mutant first in the
sign-off of ``clean-536a157``, and tests/reset_status/run.sh now runs that
draw in CI instead. With twelve runs::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        18 of 18 items passed, 532 s
    PASS  coverage     3 of 3 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 922 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-536a157`` sign-off
     - ``bench-reset-status``
   * - bench runs, all passing
     - 12
     - 12
   * - simulation time of all runs (s), against 40
     - 9.21
     - 9.06
   * - ``reset_status`` run (s)
     - not run
     - 0.36
   * - lines, branches covered (%)
     - 99.189, 98.208
     - 99.189, 98.208, the same uncovered list
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, the same 54 drawn with the same verdicts

Four mutants that ``reset_alone`` caught first are now caught first by
``turnaround``, because the runs are tried in another order. The
``reset_status`` run caught none first. tests/reset_status/run.sh passed
14 of 14 (its 13 ``reset_status`` runs and the ``reset_sweep`` draw,
0.96 s), in 8 min at 2 build jobs instead of its 4. The gate-level bench
with the new run list and CI at 14 threads were not run. The bench's
runs got 0.15 s shorter and CI's script one run of about 1 s longer, so
CI's time should stay near the 573 s of ``ci-63ee719``.

``ci-fd4d76f`` ran ``.ci/run`` on the merged release 1.1 sources, with
the shift-mode scan data check as a twelfth step. All 12 steps passed in
610 s: the bench sign-off (design 14 of 14, bench 18 of 18, coverage and
mutants), the 8-lane bench, the reference model tests, the controller
simulation, turnaround, reset_status with its 14 runs, the flow to the
legalized stitched placement with its checks in every mode, the
four-state reset simulation, the early sign-off, the floorplan and scan
check, and the scan data proof on the placed database.
