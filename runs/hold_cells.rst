Delay cells for the hold repairs
================================

Release 1.0 carried 7,583 hold buffers and ``clean-fd4d76f`` 7,627, all
BUFx2, against this release's target of 3,800. About 41% of them sit
in front of the first registers of the two wide input ports, six to
seven a bit (runs/hold_buffers.rst). The platform's dont-use list
bars every ``xp`` cell, and with them the kit's delay cells HB1xp67 to
HB4xp67. HB4xp67 delays 28.6 ps at FF where BUFx2 delays 11.0 ps
(lightly loaded, from the Liberty tables), in 0.102 um2 against 0.073.

Trial ``trial-hold-cells`` frees the four LVT delay cells for the three
hold repairs alone (``HOLD_CELLS``: the tree stage's func repair, the
shift repair, and the repair after global routing). Setup repairs and
every other step still see the full dont-use list. It ran from the
detailed placement of the next release candidate (commit 6fbf461, the
macro clock gates and a balance window of 18 ps) at 4 threads, beside
that candidate's own tree stage at 8 threads, which had the same tree and
only BUFx2 to repair with.

.. list-table:: hold buffers by repair, same tree
   :header-rows: 1

   * - repair
     - BUFx2 only (6fbf461, 8 threads)
     - delay cells freed (``trial-hold-cells``, 4 threads)
   * - tree stage, func
     - 6,232
     - 2,758
   * - shift
     - 389
     - 231
   * - ``scan_in`` in shift
     - 12
     - 2
   * - after global routing
     - not reached (the run was stopped)
     - 195
   * - cells after the tree stage
     - 85,700
     - 82,226
   * - design area after the tree stage
     - 25,445 um2
     - 25,272 um2

Every one of the trial's 3,186 hold buffers is an HB4xp67. After the
global-route repairs the trial read +60.1 ps of setup and +15.0 ps of
hold on its estimate, with no overflow, where ``clean-fd4d76f`` read
+46.4 and +15.0 ps. The trial was not routed in detail, so whether the
delay cells route as cleanly as BUFx2 was left to the next full run.
The setting went into that run (commit c811015).
