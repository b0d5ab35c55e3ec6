# Zermatt-CLP physical flow

## 1. Stages

The flow synthesizes with OpenROAD-flow-scripts (platform asap7) and the project's own Yosys script, then builds the floorplan and the placement with the project's own Tcl stages. Each stage reads the database of the one before, reads the functional constraints afresh and writes its own database under `build/flow/results/asap7/zermatt_clp/base/`. The databases keep the ORFS names, so that the routing stages of ORFS follow the project's clock tree with their `do-` targets. From the clock tree on, the stages read `flow/config_post.mk`, which loads both corners (WC and BC). The stages are given in the following table.

| Stage | Script | Result | Stops on |
|---|---|---|---|
| Synthesis | `flow/synth.tcl` | `1_synth.odb`, `1_synth.v` | an unmapped cell |
| Cell count | `scripts/flow_cell_count.tcl` | `1_synth_cells.txt` (reports) | |
| Floorplan | `flow/floorplan.tcl` | `2_1_floorplan.odb` | a missing macro, an illegal macro, an unplaced pin |
| Power grid | `flow/pdn.tcl` | `2_2_floorplan_pdn.odb` | an unconnected supply pin or grid shape |
| Scan swap | `flow/scan.tcl` | `2_floorplan.odb` | a flop without scan twin, a timing setup problem |
| Global placement | `flow/place_global.tcl` | `3_3_place_gp.odb` | a timing setup problem, an illegal macro |
| Repair | `flow/place_repair.tcl` | `3_4_place_resized.odb` | an unconnected supply pin |
| Scan stitching | `flow/scan_stitch.tcl` | `3_5_scan_stitched.odb`, `scan_chains.txt` (reports) | a flop without a clock port, a timing setup problem |
| Detailed placement | `flow/place_detail.tcl` | `3_place.odb`, `3_place.sdc` | a placement violation, an illegal macro, a supply or timing setup problem |
| Clock tree | `flow/cts_tree.tcl`, `flow/clock_build.tcl` | `4_1_cts.odb` | a unit clock gate off the clk port net, clk pins left on the port net, clock sinks at more than one depth or polarity |
| Chain order, repair | `flow/cts_repair.tcl` | `4_cts.odb`, `4_cts.sdc` | a lost scan element, a placement violation |
| Global routing | ORFS `do-5_1_grt`, with `flow/grt_layers.tcl` | `5_1_grt.odb` | overflow left after 30 extra iterations |
| Detailed routing | ORFS `do-5_2_route` | `5_2_route.odb` | unrouted nets |
| Routed timing ECO and fill cells | `flow/route_eco.tcl` (repair), then `flow/route_eco_route.tcl` (routing and fill) in a session of its own, in place of ORFS's fill-cell step | `5_2_eco_grt.odb`, `5_3_fillcell.odb`, `5_route.odb`, `5_eco.txt` (reports) | unrouted nets after the ECO, an unconnected supply pin |
| Routing violations left | `flow/route_eco_clean.tcl`, then `flow/route_eco_clean_fill.tcl` (extraction always; timing and fill where nets were routed again), each in a session of its own | `5_4_clean_route.odb`, `5_4_clean.odb`, `5_4_clean.spef`, `5_clean_drc.rpt` (reports) | a violation left, unrouted nets, a net to route without a guide, a line of the router's report not understood, no SPEF written |
| Clock Vt swaps | `flow/route_eco_vt.tcl`; its result is copied to `5_route.odb` | `5_5_vt.odb`, `5_route.odb` | two corners not loaded, the SPEF missing, a pin, net or driver it can't resolve, a twin of another size or pins, no derate in the constraints to set again, a clock pin with no arrival |
| Metal fill and final report | ORFS `do-6_1_fill do-6_report`, with `flow/final_pre.tcl` | `6_final.odb`, `6_final.v`, `6_final.spef` | |
| GDS | ORFS `do-gds` | `6_final.gds` | a missing cell layout other than the SRAMs' |

A timing setup problem is any finding of `check_setup` (unconstrained endpoint, unclocked register, input without delay, loop) or a path between two clocks that no crossing exception bounds. Every stage stops as well when an object query of the SDC matches nothing. Each stage appends its run time to `times.txt` in the log folder.

## 2. Running

The targets come from `flow/flow.mk`, which the top-level Makefile includes. All runs use 8 threads.

| Target | Action |
|---|---|
| `synth` | synthesis and the cell count by top-level unit |
| `floorplan` | floorplan, power grid and scan swap |
| `place` | global placement, repair, scan stitching and detailed placement, with the timing report `3_place_timing.txt` |
| `cts` | clock tree with the SRAM clock buffers, chains in leaf order, setup and hold repair, with `4_cts_timing.txt` |
| `grt`, `route`, `final`, `gds` | global routing, detailed routing, the final database and the GDS |
| `views` | GDS, LEF abstract, netlist, SPEF, SDC and a Liberty model for each corner in `build/flow/views` |
| `metrics`, `metrics-fault` | skew, insertion, hold-buffer share, SLVT share and utilization on `FLOW_METRICS_ODB`, and the same scripts on bad inputs, which must fail |
| `scan-sim`, `reset-xcheck`, `idle-power` | the scan shift simulation, the four-state reset check and the idle-power ratio on `GATE_DB` (default `6_final.odb`), each with a `-fault` target on bad inputs |
| `own-checks` | the four checks above on `6_final.odb` and its SPEF, then their gate (section 12) |
| `signoff-gate`, `signoff-gate-fault` | the gate alone on the reports of the last `own-checks`, and the gate on made-up reports, which must pass where every miss is listed and fail on bad ones |
| `check-floorplan` | floorplan rules on `FLOW_CHECK_ODB` (default `2_floorplan.odb`) |
| `check-floorplan-fault` | the same rules on a copy with `rd_data[0]` moved to the west edge, and on a copy whose chain runs from a synchronizer first stage into a lockup latch, which must both fail |
| `flow-images` | `floorplan.png` and `placement.png` in the reports folder, drawn under `xvfb-run` |
| `flow-images-routed` | `routing.png` (the final database without supply nets) and `congestion.png` (the global router's usage, from `5_1_grt.odb` routed again with the flow's layer settings) |

`FLOW_RTL` replaces the list of RTL files, for example with a frozen copy of `rtl/`, and `FLOW_BUILD` the build folder.

## 3. Synthesis

The settings in `flow/config.mk` and `flow/synth.tcl` are given in the following table.

| Setting | Value | Reason |
|---|---|---|
| `CORNER` | WC | the mapping sees SS timing; the platform's default is FF |
| `ASAP7_USE_VT` | LVT SLVT | flops and the core clock tree's tap, leaf and gate cells are LVT, its feed and H-tree buffers SLVT (design specification, section 8), and SLVT stays loaded for repair |
| Synthesis cells | LVT only | SLVT enters only through the core clock's feed and H-tree buffers and through repair, where a path fails |
| `ADDER_MAP_FILE` | empty | adders stay as Kogge-Stone prefix trees |
| `SYNTH_ARGS` | `-noabc` | no generic ABC pass before the final mapping |
| `ABC_AREA` | 1 | the area script maps for delay; the speed script left three times the TNS after placement and repair |
| `DONT_USE_CELLS` | platform list and `DFFHQx4_ASAP7_75t_*` | DFFHQx4 has no scan twin; given on make's command line, since the platform overwrites it |
| Clock gates | `clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4` | load enables of four or more flops become ICG cells, ahead of `dfflibmap`, except in the clip engine and the interpolator, whose flops keep their enables as muxes behind the branch gates, so that no second level of gates stacks a second tree under a branch |
| Register arrays | `proc`, `memory_collect`, `memory_map` ahead of generic synthesis | each word keeps its element's name; left to generic synthesis, arrays whose words are all written at constant addresses were widened into one word and named by a flat bit index (`attr_wdata_q[0][1000]`), and 2,466 RTL registers found no partner in the rtl comparison |
| State machines | `synth -nofsm` | the state registers keep their encoding and names (the recoded `u_regs` state had none) |
| Register names | `splitnets`, `rename -wire -suffix _reg t:*DFF*` | flops keep their RTL names, so that equivalence is quick |
| Tie cells | `hilomap` with one cell for each constant pin | a single tie cell for the whole netlist made nets that span the die |

Registers that hold one value once loaded are removed (the clip engine's constant -1.0 operand `fma_b_b` and the bits that it fixes in its FMA, recurrence bits of the divider that are always zero). They have no partner in the netlist, and the sign-off configuration lists them, so that what they feed is compared by random runs. With these settings the rtl comparison of the synthesized netlist passes, with 158 of 70,466 points resting on random runs.

The flat netlist names only flops after the RTL. The cell count gives each flop to the unit of its name, a flop named after a top-level net to the unit that feeds it, an inferred clock gate to the unit of the flops that it clocks, and each gate to the unit of the register or macro that it feeds.

## 4. Floorplan

The core is a 270.00 um square (`ZCLP_CORE_SIDE`), the size that first synthesis gave at RTL freeze: the synthesized standard-cell and macro area over 0.52, rounded to multiples of 1.08 um (20 sites and 4 rows). It is frozen, so that later netlists keep the outline that integration planned for. The die adds 2.16 um on each side (274.32 um, 75,251.5 um2).

The macros stand in two rows along the north and south edges, as mirrored pairs whose pin edges face a channel. The left macro of a pair is placed MY and the right one R0. The west third holds the ring attribute macros (0 to 3 north, 4 to 7 south), the middle the ring position macros (0 and 1 north, 2 and 3 south), and the east third the clip attribute macros (0 and 1 north, 2 and 3 south), 15 um short of the east edge. If the rows do not fit, the ring position macros move into the band as two stacked pairs. The polygon buffers stand in a column in the band with their pins facing east, and the clip position macro faces them across 30 um, where the clip engine is placed. The channels are given in the following table.

| Pair | Channel | Mouth |
|---|---|---|
| `fakeram_256x128` | 12 um | 16 um |
| `fakeram7_64x256` | 30 um | 16 um |
| `fakeram7_256x34` | 8 um | 16 um |

Each channel is blocked, and its rows are cut, except for its mouth next to the band, which takes the registers and hold buffers of its macros. Rows are cut 2 um around every macro. Taps stand every 25 um.

The west edge carries `vtx_*` and `prim_*` between the ring attribute rows, the east edge `tri_*` and `rd_*` over its whole height, both alternating between M4 and M6. The south edge carries `clk` at its middle, `cfg_clk`, `cfg_rst_n` and `reg_*` west of it, and `rst_n` and `scan_*` east of it, on M5 at a 1.08 um pitch.

## 5. Power grid

The grid is given in the following table. The block's supply pins are the M9 straps.

| Layer | Use | Width | Pitch |
|---|---|---|---|
| M1, M2 | rails | 0.018 um | 0.54 um |
| M5 | straps, over the macros too | 0.12 um | 5.4 um |
| M6 | straps | 0.288 um | 5.4 um |
| M7 | straps joining M6 to M8 | 0.544 um | 21.6 um |
| M8 | straps | 1.6 um | 10.8 um |
| M9 | straps and pins | 1.6 um | 10.8 um |

M6 and M8 both run east-west and never cross, so the grid needs the sparse M7 straps, which take about 5% of the M7 tracks. The SRAM supply pins are M4 stripes across each macro, reached by vias from the M5 straps that cross them. Vias above M6 have their cut pitch set (0.078 um for V6 and V7, 0.114 um for V8). M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 ohm per square for the grid check.

## 6. Scan

Every `DFFHQNx<n>` becomes `SDFHx<n>` of the same flavour and name, with its scan enable on `scan_en`. Until the chains are stitched, each scan input takes the flop's own output. The test enable of every inferred clock gate, tied low by synthesis, is moved to `scan_en`, so that shift reaches every flop.

After placement repair the chains are stitched by location, as the specification's scan section describes: eight strips of equal count, four columns a strip, the cfg_clk flops between two `DLLx1` lockup latches in the chain nearest to them, and no chain ending on a synchronizer's first stage. The chain's lead flop, ahead of the clk lockup latch, is the first flop of the walk that is no synchronizer first stage. The cfg_clk segment's last flop has no such guard; the floorplan check fails a first stage ahead of either lockup. Each scan output port gets a buffer of its own, because synthesis left the eight ports on a tie net that also holds unused macro inputs. Each scan input port keeps its input buffer, or gets one where placement left none. All sixteen port buffers are set dont-touch, because timing repair removed the buffers of `scan_in[5]` and `scan_in[7]` in the full pass. After the clock tree the flops of each chain are put in leaf order (section 8).

## 7. Placement

Synthesis buffers are removed and every switching port gets a buffer. `scan_en` reaches over 25,000 pins, and repair skips it while the functional case analysis holds it constant. Global placement therefore runs with that case analysis lifted, so that its repair builds a buffer tree for `scan_en`. Global placement is timing- and routability-driven at a target density of 0.62. Repair lifts the case analysis on `scan_en` too, then fixes slew, capacitance and fanout with 20% margins, then repairs setup at SS by sizing, buffering and swaps to SLVT. Scan flops keep their size: free to resize, each repair spent over 20 minutes recomputing the parasitics of large nets. Detailed placement may move a cell by up to 300 um, because repair buffers on the pins far up a channel start inside its blockage. Timing is reported at SS with the functional constraints, grouped by the top-level units of the start and end points.

## 8. Clock tree

The core clock's tree is built by the project's own procedures (`flow/clock_build.tcl`), called from `flow/cts_tree.tcl`; the configuration clock's 125 flops get `clock_tree_synthesis -clk_nets cfg_clk` (BUFx4, BUFx8 and BUFx12, root BUFx12, sink clustering), whose first buffer is moved beside the clock pin. Its two clock gates are split and sized for their flops before the builder runs, as the core's inferred gates are (a clone for each compact group of at most 24 flops within 40 um), because the builder balances the gated branch with the gate's delay as it finds it: sized after it, the gates left their flops 100 ps behind the five delay buffers that the builder had added against their synthesized ICGx1; sized before it but whole, as ICGx5 over 33 and 39 flops, they left 89.7 ps of clock slew at 28 flops at TT against the limit of 60 ps (gated routed-pass sign-off).

The core clock's tree is an H-tree of matched wire lengths from the middle of the core. A feed buffer beside the clock pin drives the 135 um trunk to the centre, and three H levels reach the centres of an 8 x 8 grid of tap regions, 33.75 um square. The first level is split in two steps (the centre drives the horizontal bar, each of its ends the vertical one), because one buffer on the whole 405 um H was 11 ps slower in the budget (specification, section 5.1). Every flop and SRAM clock pin is seven cells below the port, in these stages:

| Stage | Cells | Placed at |
|---|---|---|
| Feed | BUFx24 (SLVT) | beside the clock pin |
| H levels | BUFx24 to BUFx8 (SLVT): 1 at the centre, 2, 4, and one for each tap at the 16 third-level points | the H-tree's branch points |
| Tap | a plain BUFx10 to BUFx24 for the ungated sinks; a clone of each unit gate (ICGx5 to ICGx8DC) for that gate's sinks | the tap point |
| Leaf | a leaf buffer (BUFx4 to BUFx16f) for up to 32 flops within 20 um, one buffer for each SRAM's clock pins, or an inferred gate (ICGx1 to ICGx5) for up to 24 of its flops within 40 um | the middle of its loads |

The unit gates are the `zclp_clock_gate` instances (`u_<unit>_cg.u_icg`) on the clk port net. The inferred gates sit on the same net, so they are told apart by name, not by their clock net. Each unit gate gets a clone on the same clock, enable and test enable in every tap region that holds its sinks, and more where one tap driver would carry over 16 leaf items; the gate itself serves its first tap. An inferred gate is cloned once for each compact group of its flops and joins the tap of the region it stands in, so it takes the place of a leaf buffer. A branch of the H-tree with no sinks below it is left out, and a cell whose point falls on a macro moves a micron outside it.

After legalization each stage is sized, top down, on the placed cells: every cell is timed with each master of its stage's family, the stage's target is the latest of the cells' earliest arrivals within the slew limit (55 ps at SS on the sinks, 90 ps inside the tree), and each cell keeps the master nearest that target. A swap drops the wire estimate of the cell's nets, so both nets are estimated again after each trial. The resized cells are legalized again. The tree stage then checks that every sink of the clk port net is at the same depth and polarity. The trunk nets, from the clock pin to the tap drivers, get a non-default rule of double spacing on M4 to M7, at the layers' own width: ASAP7's width tables allow 0.024 and 0.12 um on M4 and M5, not twice the minimum, and a double-width trunk left 75 Rect Only and 4 spacing violations on M4 and M5, all on the trunk, that seven iterations of detailed routing did not clear. Clock wires are estimated on M5.

The chains are then put in leaf order in `flow/cts_repair.tcl`. Each segment between lockup latches, and the last one before the scan output, must not end on a synchronizer's first stage: the lockup's D and the port buffer are data inputs for sign-off's crossings check, which failed the gated routed pass on `u_cfg_rst_sync.stage_meta_reg` before the cfg_clk lockup, since the reordering then guarded only the chain's end. The last flop of the segment that is no first stage is moved to its end.

The SDC is then read again with `::clock_tree_built` set, so that the port budgets follow the tree's mean arrival, and setup and hold are repaired with both corners loaded, setup to a margin of 40 ps and hold to 10 ps. On the gated pass's tree, setup repaired to 10 ps read -61.4 ps at global route, at the interpolator FMA's `s2_sum`; a hold margin of 25 ps used up the buffer cap with hold at -62.7 ps (rebuilt full-pass record). The case analysis on `scan_en` is lifted before the slew repair, so that the enable's nets are repaired and the shift paths get hold repair too: under it the nets had no slew, and the cloned gates' test enables, left on the enable net of the original far away, reached 1.046 ns at SS (rebuilt full-pass sign-off). Hold repair may add buffers up to 14% of the instances, which keeps their area under the 10% target (4.6% at 12,498 buffers); where that is not enough it stops with RSZ-0060, and the stage goes on. The chains that are put in leaf order are traced in the database from each scan input, since the chain file is rewritten by the stage: after a stopped run it held only its header, and the gated pass's tree repair reordered no chain and reached the buffer bound (14,430, hold -25.7 ps).

Global routing repairs setup and hold again on its own parasitics, setup to 10 ps (`SETUP_SLACK_MARGIN`) and hold to 10 ps, in the flow's own hook `flow/grt_repair.tcl` (`POST_GLOBAL_ROUTE_TCL`, with ORFS's repair skipped), which bounds the hold buffers at 2% of the instances, keeps hold moves within the setup slack and legalizes with the tree stage's reach, since two long-wire buffers in a channel failed the default one (DPL-0036). The margin comes from the correlation measured on the rebuilt full pass, given in the following table.

| Parasitics | Worst setup slack | TNS | At `u_interp.g_lane[0].u_lane.u_fma.s1_product[26]_reg` |
|---|---|---|---|
| Placement estimate, clock wires on M5 (`4_cts.odb`) | +9.9 ps | 0 | +9.9 ps or better |
| Global-route estimate (`5_1_grt.odb`) | -22.3 ps | -157.3 ps | -15.8 ps |
| Extracted, routed (`5_2_route.spef`) | -22.0 ps | -34.9 ps | -22.0 ps |

Extraction took 6 ps from the global route at the worst extracted endpoint and 32 ps from the placement estimate, so the global-route repair carries a 10 ps margin and the tree repair's margin is kept. On the gated pass the loss from the tree stage to global route was larger (0 to -58.9 ps), the repair ended at -24.1 ps, and hold repair, which ORFS's helper runs without a buffer bound, stalled at -7.6 ps on a scan input while it added buffers for 700 iterations (gated-pass record); the hook takes the place of that repair. With the tree repair's margin at 40 ps and a third-level buffer for each tap, setup read +22.8 ps at the tree stage, -37.2 ps at global route before the hook, +9.9 ps after it, -3.8 ps after incremental routing and +25.4 ps extracted after detailed routing (gated routed-pass record).

A flow script must not be edited while a stage runs it: OpenROAD reads a script as it runs, and an edit shifts what it reads next.

## 9. Routing

`flow/fastroute.tcl` sets the routing layers (signals M2 to M7, clocks M4 to M7) in the floorplan, so that the placer's routability model sees them. Every layer keeps a quarter of its tracks free there. Before global routing, `flow/grt_layers.tcl` sets them again and keeps 60% of M2 and 45% of M3 free: in the full pass 26,935 of the first detailed iteration's 41,374 violations were on M2 and 10,042 on M3, among the pin stubs, while M4 to M7 carried under 23% of their tracks. On the same placement the global route then had no overflow, M2 demand fell from 484k to 304k tracks and M3 from 723k to 555k, and the wire length stayed at 1.454 m. The placer keeps the flat quarter, since a placer that reads larger adjustments inflates the cells.

Detailed routing runs on `FLOW_ROUTE_THREADS` threads (12), pinned since the router's result depends on the count, and part of the route stage's stamp with the end iteration. Its memory grows with the routed shapes, and it must run alone: a Verilator build of the gate-level netlist beside it (12 GB) left the machine without free memory.

`flow/route_eco.tcl` follows detailed routing. It extracts the routed wires with OpenRCX in a separate OpenROAD session and reads the SPEF once for each corner, because extraction rewrites the wires of the database that it runs on and drops the detailed router's patches; a database saved after it broke V1.M2.EN.2 and the corner-spacing rules in the GDS, and detailed routing after it broke on checkConnectivity (rebuilt full-pass record). It reports setup at SS and hold at FF with the scan enable free (`5_eco.txt`). Up to the fix pass it read the SPEF once without naming a corner, and its FF figures did not match sign-off's: on the fix pass's final database such a read gave +21.7 ps of hold at `g_pos[3]` `addr_in[4]`, where a read for each corner gave +2.46 ps and sign-off +2.5 ps (fix-pass record, section 8). With `FLOW_ECO=1` and a miss, it repairs on the routed database: setup repair by sizing alone to a margin of 0, since buffering moves need global routes that a loaded database lacks (RSZ-0074); hold repair to the flow's hold margin with at most 2% new buffers; legalization with every unchanged cell locked; the wires of every net on a new, resized or moved cell, and the signal nets of cells within a micron of one, destroyed; incremental global routing and detailed routing with the route stage's settings, run again after a DRT-1231 stop with the wires of every net on the named pin's cell and the cells within two microns freed, leaf clock nets too; and extraction and the report again. Legalization keeps two sites clear on each side of every new and resized cell: abutted, a hold buffer took the only access point of a neighbouring flop's SE pin, and the router stopped on it with DRT-1231 in three attempts. Even so, on the rebuilt full pass's routed database the router stopped with DRT-1231 again, on the same SE pin and after the retry on another flop's SI pin, and left 28,160 violations after its third iteration, when it was stopped after an hour (gated-pass record). On the gated pass, which reached routing with setup met (+25.4 ps extracted) and twelve hold misses (-14.2 ps at FF), the ECO added 58 hold buffers, moved 566 cells by at most 20.6 um, destroyed the wires of 12,541 nets and routed clean in five iterations with no DRT-1231 stop, leaving setup at +25.9 ps and hold at +5.7 ps in 2,650 s (gated routed-pass record). The detailed routing, its DRT-1231 retries, the extraction and report after it and the fill run in `flow/route_eco_route.tcl`, a session of its own that reads `5_2_eco_grt.odb`, on `FLOW_ECO_THREADS` (8) threads. In one session with the repair's timing data and parasitics, on 12 threads, the router was killed by the kernel at 47.3 GB in its second iteration on the clean-checkout run; in its own session on 8 threads it routed clean in five iterations at a peak of 44.6 GB (clean-rebuild record). That session fails if a net to be routed has no global-route guide in the database. The ECO's routing does not fail on routing violations that it leaves. The next stage, `flow/route_eco_clean.tcl`, reads the violations of the last detailed routing from its report (`5_eco_drc.rpt`, or `5_route_drc.rpt` where no ECO routed), removes the filler cells, destroys the wires of every signal net that a violation names and of every signal net on a cell that one names, and routes them again on 8 threads; it fails on any violation left. With none, it passes the database on unchanged. `flow/route_eco_clean_fill.tcl` then extracts the result, appends its timing to `5_eco.txt` and places the fillers again, in a session of its own, because the session that removed the fillers and routed read 230 ps too little hold at 430 endpoints on the same database and SPEF that a fresh session read at +4.1 ps (fix-pass record, section 4). On the fix pass the ECO's routing left 904 violations that its last 60 passes did not touch. The clean-up destroyed the wires of 467 nets, its router went from 4,687 violations after its first pass to 0 after its sixth, and its routing took 95.6 min after 15.9 min of pin access, with a peak of 43.3 GB, most of it in two passes over the whole core. `flow/route_eco_vt.tcl` then swaps cells of the clock tree, buffers and clock gates, for their SLVT twins, which have the same footprint, pins and metal in ASAP7's LEF, so the routed wires stay as they are. It reads the clean-up's SPEF once for each corner and picks the cells by two rules. An SRAM with one clock pin and an input with less than 2 ps of hold slack at FF gets the driver of its clock pin swapped, which moves its capture clock about 4 ps earlier: on the fix pass these were `u_ring_store.g_pos[2]` and `g_pos[3]`, whose `addr_in[4]` sign-off read at -1.5 and -1.6 ps. A clk pin of a flop or SRAM that arrives later at SS, without derates, than the insertion limit less 2 ps, or than the earliest flop plus the skew limit less 2 ps, gets its driver swapped, in up to three rounds. On the fix pass the second rule swapped five clock-gate clones under one tap of the clip store and one SRAM leaf buffer, which took the latest clk flop from 351.6 to 347.2 ps and skew from 82.5 to 78.0 ps with setup and hold unchanged in the stage's view (fix-pass record, section 8). The stage logs every swap and its figures before and after to `5_eco.txt`; it does not fail on a slack or clock figure, which sign-off and `make metrics` judge. `FLOW_ECO` is 1 by default; with 0 the database is only filled, as ORFS's fill-cell step does. The ECO also runs when the extracted slew of any pin comes within 5% of its limit (`sta::max_slew_check_slack_limit` under 0.05): `repair_design` with 10% slew and capacitance margins then goes first. On the gated pass's final database this figure was -0.024, the two D pins of `u_clip_store.attr_buffer_data[3][49]` and `[4][49]` at 327.7 ps against 320 ps at SS, behind a BUFx3 placed 157 um from them, the same values that sign-off read.

`FLOW_ROUTE_ITERATIONS` gives the detailed router's end iteration (ORFS's `DETAILED_ROUTE_END_ITERATION`, default 64), and its value is part of the route stage's stamp. In the full pass the first iteration took 61 minutes with the machine to itself and 80 minutes in a second run, 43.7 GB at 8 threads, and left 41,374 violations, mostly end-of-line keep-outs, spacing and shorts on M2 and M3; the second iteration was on course for more than 70 minutes. With a value of 1 the router went on into its second iteration, so 1 does not stop it after the first. In the second attempt (M2 and M3 kept freer, 12 threads) the iterations took 44.5, 59.0, 25.1, 8.9 and 2.1 minutes and left 31,600, 2,762, 1,459, 156 and 98 violations; from the fifth on, 79 to 82 Rect Only and spacing markers on the trunk's double-width rule stayed at 7 minutes an iteration (full-pass routing record). A route needs the machine to itself for about three hours.

## 10. Constraints

`constraints/zermatt_clp_func.sdc` holds the functional mode and `constraints/zermatt_clp_shift.sdc` the scan-shift mode. Both are in ps and fF. The crossings (the reset synchronizers and the register bridge) are bounded to one core period with `set_max_delay -ignore_clock_latency` and have no hold check. The bounds are written on the first stages of the synchronizers and on the transfer and snapshot words, found by query. `cfg_rst_n` also reaches the core's two-flop synchronizer of it in the register bridge: in the functional mode that first stage gets the bound of the bridge's level synchronizers (the pattern `u_regs.u_bridge.u_*_sync.sync_meta*/D`), in the shift mode the pin's own bound names it. The two scan lockup latches launch across the domains, so the paths from them get the same bound in the functional mode, where `scan_en` is 0. In the shift mode each clock port gets a test clock of its own with the same 10 ns waveform, timed with the other, and the register ports count from the mean arrival at the cfg_clk registers. The bridge words keep their bound there but lose their hold check: with `scan_en` at 1 every scan flop takes SI, and the unconditioned hold arc that SDFHx1's Liberty keeps on D failed by 187 ps across the two trees. On the rebuilt full pass's routed database shift hold then reads +36.4 ps at SS. The flow times the functional mode only.

## 11. Floorplan check

`scripts/check_floorplan.tcl` fails on a database whose utilization (cells and macros over the core) lies outside 50 to 60%, whose core height over width lies outside 1.0 to 1.25, whose macros leave their planned row or third or do not face their channels, whose channels are narrower than planned, whose east macros come within 10 um of the east edge, whose pins lie on another edge than planned, whose cells enter a macro halo or a channel blockage, whose routing settings or the database's routing layers are not M7 for signals and M9 for supply, whose flops are not all scan flops, or whose chains are not eight chains from `scan_in` to `scan_out` holding every scan flop, balanced within one flop, with a lockup latch on the launching clock at each clock change, no chain ending on a synchronizer's first stage and no first stage driving a lockup latch.

## 12. Own checks

The project's own scripts measure what the sign-off command does not judge. `make own-checks` runs `metrics`, `scan-sim`, `reset-xcheck` and `idle-power` one after the other on `6_final.odb`, and `make signoff` runs them after the sign-off command. The SPEF beside the database must exist, because the clock metrics and the idle-power script would otherwise fall back to estimated wires. Each check's output and exit status are kept in `build/own_checks/`, and `scripts/signoff_gate.py` holds every figure against `signoff/pending`. The figures and the keys of their rows are given in the following table.

| Key | Figures | Script | Limit |
|---|---|---|---|
| `clock_skew` | `skew_clk`, `skew_cfg_clk` | `scripts/clock_metrics.tcl` | 80 ps |
| `clock_insertion` | `insertion_flop_clk`, `insertion_flop_cfg_clk`, `insertion_sram` | `scripts/clock_metrics.tcl` | 350 ps |
| `hold_buffers` | `hold_area` | `scripts/cell_metrics.tcl` | 10% of the cell area |
| `slvt_share` | `slvt_cells` | `scripts/cell_metrics.tcl` | 35% of the cells |
| `utilization` | `utilization` | `scripts/cell_metrics.tcl` | 75% of the core |
| `scan_flush` | `scan_failed_chains` | `scripts/scan_shift_sim.sh` | 0 chains |
| `reset_xcheck` | `reset_failed_runs` | `scripts/reset_xcheck.sh` | 0 release orders |
| `idle_power` | `idle_power_ratio_pct` | `scripts/idle_power.sh` | 15% of the sustained power |

A row of `signoff/pending` holds the key and then the reason. The gate fails on a miss whose key has no row, on a row under which every figure passes (stale, so the row must go), on a row with a key of no own check, on a figure that is missing or was not measured, on a figure line that it cannot read, and on an exit status that disagrees with the figures. Rows whose keys hold a colon belong to the sign-off command and are left to it. When every miss has its row the gate ends OPEN and passes. It prints one line per figure with the key, the measured value, the limit and one of PASS, MISS (pending), MISS (not pending), STALE or ERROR, and writes the same table to `build/own_checks/gate.txt`. `make signoff-gate-fault` runs it on the made-up reports in `tests/signoff_gate/`, and CI runs that target.
