backend-6: detailed routing of the b96ded3 database, stopped in its first pass
===============================================================================

The global-route database of backend-5 (commit b96ded3, 87,268 cells, no
overflow) was routed in detail with ``make final`` at 8 threads, from the
stage databases that the previous session had left in the build folder.
The router's first pass (iteration 0) had not ended after 65 minutes, and
the run was stopped, because the frozen RTL's rebuild (backend-7) needed the
memory for its own detailed routing. No routed database, DRC count or GDS
comes from this run.

Lines from the router's log::

  [INFO DRT-0036] M1 guide region query size = 232422.
  [INFO DRT-0036] M2 guide region query size = 265292.
  [INFO DRT-0036] M3 guide region query size = 159547.
  [INFO DRT-0036] M4 guide region query size = 41540.
  [INFO DRT-0036] M5 guide region query size = 18976.
  [INFO DRT-0036] M6 guide region query size = 7057.
  [INFO DRT-0036] M7 guide region query size = 901.
      Completing 50% with 17365 violations.
      elapsed time = 00:17:52, memory = 26056.85 (MB).
      Completing 90% with 45346 violations.
      elapsed time = 00:45:12, memory = 30798.84 (MB).

The process held 33 GB when it was stopped, so two detailed routes of this
design cannot run side by side on the machine's 47 GB. The machine also ran
two placement flows and the mutant and coverage runs during the first 45
minutes, with a load of 16 to 17 on 15 cores, which slowed the router.

Most guides lie on M2 and M3, as expected with a global-route adjustment
of 0.15 on every layer. We left the adjustment alone for the frozen
rebuild, since 0.25 had overflowed in the guest state (backend-4), and gave
the router the machine to itself instead.

Not run: the later router passes, antenna check, fill, GDS and sign-off.
