Run grid-2: fixed outline, west column gap and the grid before placement
==========================================================================

The floorplan stage now takes a fixed outline, the ring table and trap log
RAMs are kept apart, and the power grid that 11_eco built on the routed
database is built once in the pdn stage, before placement. The grid's IR
trials ran on copies of backend-11's 12_eco_route database. Threads: 4 a
run.

Outline and macro spacing
-------------------------

The outline was derived from the synthesized netlist at each run. It is
now fixed at the figures that derivation printed for the frozen netlist::

  floorplan: cells 10827.7 um2, macros 13786.2 um2, core 283.500 x 189.000 um, die 285.660 x 191.160 um

scripts/check_floorplan.py holds the die to 285.66 x 191.16 um. On facts
written from this run's 4_pdn database (with the unplaced count set to 0,
since the facts come from before placement) it passes. With the die's
width changed to 290 um it fails::

  check_floorplan: FAIL die 0.000 0.000 290.000 191.160, not 0.000 0.000 285.660 191.160

In the west column the trap log RAM sat on the ring table RAM. Its
``rd_out[0]`` pin lies 48 nm above its lower edge, so the wire on it came
48 nm from the ring table's M4 obstruction, where wide-metal spacing asks
for 72 nm. This was the one violation left in every route (backend-10 and
backend-11). The trap log now starts 0.192 um higher (four M4 pitches; a
cell row is 0.27 um, so none fits in the gap)::

  floorplan: ring table to trap log gap 0.192 um
  macro u_ringtab/u_ram/u_macro fakeram7_64x256 MY FIRM 1.08 11.904 34.33 58.704
  macro u_trap/u_ram/u_macro fakeram7_64x256 MY FIRM 1.08 58.896 34.33 105.696

Every macro has its signal pins on M4 along one edge (x of 0 to 0.036 um
in the LEF). The other abutting edges were checked for the same case:

==============================================  ==========================================  ===========
edge                                            what faces what                             case
==============================================  ==========================================  ===========
ring table top, trap log bottom (west column)   trap pins 48 nm from the ring table's OBS   yes, fixed
command buffers back to back at x 71.05,        east edge (R0) against west edge (MY):      no
97.77 and 124.49                                no signal pins on either side
domain banks 1 and 2 at x 204.65                R0 against MY, back to back                 no
stream banks 1/2, 3/4, 5/6 at x 107.34,         MX against R180, back to back               no
150.78 and 194.22
ring table west edge on the core edge           the macro's back edge (MY)                  no
stream banks' top edges, 24 nm under the core   pins 48 nm under the macro's top, but       no
edge                                            nothing but the 1.08 um margin above them
==============================================  ==========================================  ===========

In the back-to-back pairs only the M4 supply stripes reach the edge. Their
ends stop 48 nm from each macro's edge (fakeram_256x64) or meet an
obstruction set 0.1 um in (fakeregfile_128x64). They are reached from M5
by vias well inside the macro, so no router wire comes near that edge. The
routing group of sign-off S4 reported only the ring table and trap log
item.

Power grid
----------

Sign-off S4 read 2.43% on VDD and 2.31% on VSS with the 11_eco grid (e8 of
runs/backend-11.rst), worst at the command buffers. That grid now lives in
flow/pdn.tcl, and scripts/grid_trial.tcl rebuilt it with other pitches on
copies of 12_eco_route.odb. Each variant passed check_power_grid on VDD
and VSS before ``signoff run ... --only ir`` read it, with its own
``--out`` and the feed points that scripts/power_sources.py wrote for it
(the same 23 points a net as signoff/linen_cfe.sources.toml, since M9 did
not move). The V6 and V8 cut pitches stay at 0.078 and 0.114 um.

All variants keep M7 at 0.544 um every 10.8 um. M8 and M9 stay at 1.6 um
every 5 um, except in h4 and h5, which widen them to 2.0 um (the widest
that pdngen accepts on M8). "Aligned" M6 puts one VSS and VDD pair over the
middle stripes of every command buffer (at 28.848 and 29.232 um), so the
core's M6 starts at 1.848 um for a 5.4 um pitch and 7.248 um for 10.8 um.
Track counts are the M5 and M6 signal tracks that the straps block over
the core (strap width plus one spacing and half a wire on each side),
given as whole-core track equivalents.

=======  ============  ===============  =============  ==========  ======  ======  ==============================  ==========
variant  core M5       core M6          buffers' M5    M5 tracks   VDD     VSS     worst node                      check
=======  ============  ===============  =============  ==========  ======  ======  ==============================  ==========
e8       0.12 @ 10.8   0.288 @ 5.4      0.12 @ 2.7     342         2.43%   2.31%   g_bank[0].u_lo, 17.0 mV         pass
g1       0.12 @ 10.8   0.288 @ 5.4 al.  0.12 @ 2.7     342         2.32%   2.12%   g_bank[0].u_lo, 16.2 mV         pass
g2       0.12 @ 5.4    0.288 @ 5.4 al.  0.12 @ 2.7     458         2.31%   2.12%   g_bank[0].u_lo, 16.2 mV         pass
g3       0.12 @ 5.4    0.288 @ 10.8 al. 0.12 @ 2.7     458         3.68%   3.43%   g_bank[0].u_lo, 25.7 mV         pass
h1       0.12 @ 10.8   0.288 @ 5.4 al.  0.12 @ 1.35    372         2.12%   2.00%   clkbuf_sram_5, 14.9 mV          pass
h5       as g1, M8 and M9 2.0 um wide                    342         2.05%   1.90%   g_bank[2].u_lo, 14.3 mV         pass
h4       as h1, M8 and M9 2.0 um wide                    372         1.83%   1.74%   clkbuf_sram_5, 12.8 mV          pass
=======  ============  ===============  =============  ==========  ======  ======  ==============================  ==========

Pitches are per net, in um. M6 takes 409 to 412 tracks of 2,953 at
5.4 um and 205 at 10.8 um. The other SRAMs keep their M5 straps every
2.7 um. e8 is S4's whole run on the routed block. The tool's lines::

  g1  fail drop/VDD: 2.316 % (at most 2), 16.2 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.848)
      fail drop/VSS: 2.123 % (at most 2), 14.9 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.464)
  g2  fail drop/VDD: 2.3126 % (at most 2), 16.2 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.848)
      fail drop/VSS: 2.12 % (at most 2), 14.8 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.464)
  g3  fail drop/VDD: 3.6781 % (at most 2), 25.7 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.848)
      fail drop/VSS: 3.4286 % (at most 2), 24 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.464)
  h1  fail drop/VDD: 2.1216 % (at most 2), 14.9 mV at clkbuf_sram_5 (108.594, 43.47)
      fail drop/VSS: 2.0004 % (at most 2), 14 mV at clkbuf_sram_3 (81.864, 43.74)
  h5  fail drop/VDD: 2.0467 % (at most 2), 14.3 mV at u_cmdbuf/g_bank[2].u_lo/u_macro (120.31, 28.848)
      pass drop/VSS: 1.9037 % (at most 2), 13.3 mV at u_cmdbuf/g_bank[0].u_lo/u_macro (66.87, 28.464)
  h4  pass drop/VDD: 1.828 % (at most 2), 12.8 mV at clkbuf_sram_5 (108.594, 43.47)
      pass drop/VSS: 1.7404 % (at most 2), 12.2 mV at clkbuf_sram_3 (81.864, 43.74)

Reading:

- The power group gives each command buffer 5.98 mW (5.82 mW of it
  internal power from the kit's fakeregfile_128x64 Liberty), where the
  specification assumes 0.8 mW for IR analysis. Each one therefore puts
  about 8.5 mA into one node, and every ohm next to that node costs
  8.5 mV. The 256x64 and 64x256 RAMs read 3.0 mW each. The configuration
  adds nothing per macro (no macro_mw), so these are the Liberty's figures.
- Aligning the M6 pairs over the middle stripes took 0.8 mV off (g1
  against e8), at no cost in tracks.
- The core's M5 at 5.4 um changed nothing (g2 against g1), neither at
  the macros nor at the worst cell, and takes 116 more M5 tracks. It is
  left at 10.8 um.
- M6 at 10.8 um, even aligned, added 9.5 mV (g3 against g2). M6 stays at
  5.4 um.
- M5 straps every 1.35 um in a macro grid of the command buffers' own
  (h1) took the worst macro from 16.2 to 14.3 mV on VDD, for 30 more M5
  tracks, all over those eight macros.
- The worst cell is clkbuf_sram_5 (BUFx8, 31 uW) in the pin channel
  between g_bank[2]'s two macros, at 14.9 mV in g1 and h1 and 14.8 mV in
  g2. It is h1's worst node, so the drop around the command buffer row
  had to come down too.
- M8 and M9 at 2.0 um in place of 1.6 um cost no signal track (signals
  stop at M7). They took about 2 mV off the worst node (h4 against h1,
  h5 against g1). Neither change alone is enough. Together (h4) they
  pass.

flow/pdn.tcl builds h4. The floorplan and pdn stages ran with it
(``make flow-floorplan``, synthesis reused from the frozen netlist)::

  pdn: M6 pairs from 1.848 um, one over the command buffers' stripes at 28.848 um
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

pdngen warns (PDN-0110) that no M5 to M6 via fits where the core's M5
straps end at the halo above the domain banks: the VSS M6 strap at
55.98 um overlaps their ends by 16 nm. Those straps still meet the M6
pairs above them, and check_power_grid passes.

Not run or not finished
-----------------------

- g4 (core M5 and M6 both at 10.8 um, M6 aligned) was stopped before its
  figure once g3 had shown what M6 at 10.8 um costs. h2 and h3 (the
  command buffers' M5 straps at 0.216 um, every 2.7 and 1.35 um) were
  stopped in their netlist build because the machine ran short of memory
  while a detailed route was running.
- h4 passes on the routed database of the old floorplan only. The IR row
  in signoff/pending stays until a whole sign-off run on a block routed
  with this grid reads under 2%. The margin is 1.2 mV on VDD, and the
  command buffers' power, which the Liberty gives at 7.5 times the
  specification's figure, sets most of the drop.
- Placement, routing and a whole sign-off run on the new floorplan and
  grid were not run. The trials read the grids on the routed database of
  the old floorplan, whose macros other than the trap log lie where they
  lie now.
- flow/eco.tcl still tears the grid down and builds e8's; it should keep
  the grid of the pdn stage.
