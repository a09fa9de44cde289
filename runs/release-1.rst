Run release-1: both revisions rebuilt from a clean checkout, recorded and released
=================================================================================

Commit d646ccf, cloned into a new folder whose build/ linked to an empty
folder, 8 threads in every flow stage. Started at 16:55 UTC on 2026-12-26
with ``make signoff SIGNOFF_ARGS="--record --release"``.

Rebuild
-------

make rebuilt both revisions from synthesis to their final views in 195
minutes: the base from synthesis through routing, its two ECO rounds and
the final stage (16:55 to 19:12), then the faster revision's four rounds
and its final stage (19:12 to 20:10). A whole sign-off run of the base on
the earlier build (``-j 4``, its own folder, to try the bench changes made
after S6) shared the machine for the first 70 minutes; it passed the 25 groups
that had ended, among them bench, coverage, gatesim, power, ir, slack, corners
and electrical, and was stopped before its mutants group and the others
still running had ended, when the detailed route needed the memory. The
detailed route took 57 minutes with a peak of 38.8 GB and ended with 0
violations; the base's ECO route took 32 minutes (42.6 GB peak).

Every database and view is the same, byte for byte, as the one that the
incremental builds wrote and that S6 and F2 judged (MD5 of the first eight
hex digits, clean rebuild against the earlier build)::

  base  6_place.odb        ffea7794  ffea7794
  base  7_cts.odb          ec742257  ec742257
  base  8_repair.odb       7a47a956  7a47a956
  base  10_route.odb       31e4c016  31e4c016
  base  11_eco.odb         50845179  50845179
  base  12_eco_route.odb   c97c28ee  c97c28ee
  base  final.odb          ae59cefc  ae59cefc
  base  final.def          bbb4efe8  bbb4efe8
  base  final.v            67cefc4a  67cefc4a
  fast  fast_1.odb         b271f661  b271f661
  fast  fast_2.odb         3e22f76e  3e22f76e
  fast  fast_3.odb         e82f93fb  e82f93fb
  fast  fast_4.odb         dd5d0c8a  dd5d0c8a
  fast  final.odb          7b5f2d23  7b5f2d23
  fast  final.def          349c1ca2  349c1ca2
  fast  final.v            b8211247  b8211247

The GDS files differ only in the dates of their library and structure
records: with those zeroed, both revisions' GDS read the same (14,866,440
records in the base, 14,867,635 in the faster revision). The faster
revision's SPEF differs only in its ``*DATE`` line.

The sign-off part
-----------------

When make reached its sign-off part, a script stopped it and started
``make -j2 signoff-base signoff-fast`` with the same arguments, so that the
two revisions' parts ran side by side. The project's own checks passed in
both parts (the latency check, check_cells, check_clock and scan_flush on
each revision's views, with the figures of S6 and F2). The command then
refused the pair of options in both configurations::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
  check_eco_budget: FAIL no sign-off report at build/signoff/linen_cfe_fast/report.json
  make signoff-fast: FAIL signoff eco-budget
  make signoff-base: FAIL signoff

A release run compares its main figures with runs/signoff.csv, so the
record has to be written first, in a run of its own. The budget script
failed because it had no report to read. The Makefile now has a
``release`` target that runs the release bars on both configurations,
each into its own folder, after ``make signoff SIGNOFF_ARGS=--record``.

Recorded run (R1)
-----------------

``make -j2 signoff-base signoff-fast SIGNOFF_ARGS=--record`` in the same
clone, 20:28 to 21:10 (42 minutes, the two command runs side by side at
8 cores each). Every part exited 0::

  pass  build/tb/logs/latency_peak.log: 6 cycles at most, 9472 commands
  pass  build/tb/logs/latency_traps.log: 8 cycles at most, 97 commands
  check_cells: 84918 cells, 73929 LVT, 10989 SLVT, SLVT share 12.94% (limit 25%)
  backend-checks: PASS check_cells check_clock scan_flush
  check_cells: 84926 cells, 73674 LVT, 11252 SLVT, SLVT share 13.25% (limit 35%)
  fast-checks: PASS check_cells check_clock scan_flush
  SIGNOFF PASS linen_cfe_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  check_eco_budget: 8 added, 0 removed, 272 resized, 3 moved: 283 touched of 84918 base cells (0.333%, budget 4245 at 5%)
  check_eco_budget: PASS
  SIGNOFF PASS linen_cfe: 27 passed; not applicable: lock, antenna, rebuilt, frozen, levels, faults, record

The lock check had nothing to compare, since the clone had no lock folder
beside it; the limits files are the committed ones. runs/signoff.csv was
written again with the same content as the committed file (S6's and F2's
figures), so the record changed nothing in the checkout.

The figures that changed against S6 and F2 are the bench's, since the
bench gained the scan-mode reset checks, the seed 5 fix, the workload
watchdog of 85,000 cycles and the reenable run's RESUME check after them:

=============================  ======================  ======================
figure                         base: S6 -> R1          fast: F2 -> R1
=============================  ======================  ======================
mutants, all                   29 of 30 -> 29 of 30    29 of 30 -> 29 of 30
mutants, control               20 of 20 -> 20 of 20    19 of 20 -> 20 of 20
line coverage                  99.2% -> 99.2%          99.2% -> 99.2%
branch coverage                98.2% -> 98.4%          98.4% -> 98.4%
gate-level runs                24 of 24 -> 24 of 24    24 of 24 -> 24 of 24
=============================  ======================  ======================

The one surviving mutant in both is 13, as before::

  survivor 13 (all): rtl/cfe_clkgate.sv:9: u_retire.g_bank[0].g_row[0].u_row_gate.test_enable inverted at pin SE of u_guest.g_guest[12].u_gate.u_icg

Timing, slew, IR, power and layout figures are those of S6 and F2 to the
last digit printed: setup +8.5 / +1.6 ps at SS, hold +5.5 / +5.4 ps at FF,
IR 1.84% / 1.90% on VDD and 1.79% / 1.85% on VSS, power 141.1 / 144.0 mW,
worst slew 317.1 ps in both.

Hand-off views
--------------

``make handoff HANDOFF_THREADS=2`` in the same clone, 21:14 to 21:31, beside
the release runs. It exited 0 and wrote every view of both revisions, each
file the same size in bytes as in run handoff-1::

  handoff readback: PASS .../base/linen_cfe_func.sdc (core_clk 925.9 ps, check_setup clean)
  handoff readback: PASS .../base/linen_cfe_model.sdc (core_clk 925.9 ps, check_setup clean)
  handoff readback: PASS .../base/linen_cfe_shift.sdc (core_clk 10000.0 ps, check_setup as written: Warning: There are 18640 unconstrained endpoints.)
  handoff_srams: 3 masters, 22 instances
  handoff readback: PASS .../fast/linen_cfe_fast_func.sdc (core_clk 888.9 ps, check_setup clean)
  handoff readback: PASS .../fast/linen_cfe_fast_model.sdc (core_clk 888.9 ps, check_setup clean)
  handoff readback: PASS .../fast/linen_cfe_fast_shift.sdc (core_clk 10000.0 ps, check_setup as written: Warning: There are 18640 unconstrained endpoints.)
  handoff_srams: 3 masters, 22 instances

In shift the case analysis of ``scan_en`` and ``scan_mode`` leaves the
functional endpoints unconstrained, and the writing session reported the
same (integration notes, hand-off views). This time the
base's eco/ folder holds the faster revision's scripts too.

Release run (R2)
----------------

The command lines of the new ``release`` target, run by hand in the same
clone with both configurations side by side, 21:14 to 21:58::

  signoff run signoff/linen_cfe.toml -j 8 --release --out build/release/linen_cfe
  signoff run signoff/linen_cfe_fast.toml -j 8 --release --out build/release/linen_cfe_fast

  SIGNOFF PASS linen_cfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS linen_cfe_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both reports carry the release flag. The record check compared every
recorded figure with runs/signoff.csv and found none missing or outside
its band (``0 figures are not in runs/signoff.csv``, ``0 recorded figures
were not measured``), and the goals passed (throughput 2,000 and 1,000
commands a kcycle, die 54,607 um2 within 54,330 to 54,880, and 283
touched cells in the faster revision). The lock check was not applicable,
as in R1.

Release 1.0 is therefore commit d646ccf: both revisions rebuilt from it
and signed off, with the release bars, by the command.
