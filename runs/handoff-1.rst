Run handoff-1: the hand-off views of both revisions
===================================================

``make handoff-base`` at commit 3cc83b2 and ``make handoff-fast`` at commit
d50cbd7, on the
final views that sign-off runs S6 (base) and F2 (linen_cfe_fast) judge, 4
threads, about 8 minutes each. Every step ended with exit status 0, and
each written SDC read back in a plain OpenSTA session with the netlist::

  handoff readback: PASS .../linen_cfe_fast_func.sdc (core_clk 888.9 ps, check_setup clean)
  handoff readback: PASS .../linen_cfe_fast_model.sdc (core_clk 888.9 ps, check_setup clean)
  handoff: abstract with 869 pins, none of its shapes in the keep-out
  handoff: 220 pins on edge N / 271 E / 341 S / 35 W
  handoff_srams: 3 masters, 22 instances

========================  ===============================  ===============================
file                      base (bytes)                     fast (bytes)
========================  ===============================  ===============================
GDS                       142,288,814                      142,297,412
netlist                   14,747,974                       14,748,838
DEF                       120,253,241                      120,264,065
LEF abstract              2,299,388                        2,326,350
pin order (CSV)           29,483                           29,483
Liberty SS / TT / FF      721,098 / 720,075 / 719,799      721,095 / 720,077 / 719,802
SPEF (each corner)        169,943,858                      169,963,217
SDC func / shift          391,217 / 376,023                380,385 / 376,023
SRAM views (CSV)          505                              505
========================  ===============================  ===============================

The three SPEF files of a revision are one extraction, since the kit has one
set of RC rules. The base's eco/ folder was copied before the faster
revision's scripts existed; a new ``make handoff-base`` copies them too.
The views are built, not committed. What each view holds
and its caveats are in the integration notes.
