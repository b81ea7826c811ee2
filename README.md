# aude-sms

aude-sms is the eight-port shared-memory switch tile of an accelerator interconnect chip, taken
from RTL to GDS in ASAP7 at a core clock of 1.0625 GHz. Eight port partitions (`sms_port`, one
hardened block placed eight times) receive 64-bit flits on their own 830.08 MHz link clocks,
assemble 128-byte cells and hand them to the top (`sms_tile`), which stores every cell across
sixteen 256x64 banks, keeps one pointer queue per output in a 64x64 two-port register file and
reads one cell every two core cycles into a register that every partition sees. At full load the
tile carries 425 Gb/s.

![Routed tile: eight partitions in two rows, the 16 banks and the queue RAM in the 200 um strip between them (run tile_route_14)](runs/tile_route_14.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, registers, protocols,
resets) and [doc/plan.rst](doc/plan.rst) (floorplan, clocking, pipeline, budgets, protocol
models). The design review and the test or run that covers each finding are in
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip team in
[doc/integration.rst](doc/integration.rst).

## Status

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and the specification's
uncertainty unless a row says otherwise. A figure taken before routing rests on estimated
parasitics and, at the tile, on the partition's abstract and the SRAMs' typical-only views, so it
is an estimate. Each figure names the run record under `runs/` or the CI step that gave it.

| target | limit | sms_port | sms_tile | source |
|---|---|---|---|---|
| core clock, setup | 941 ps, slack >= 0 | +15.7 ps signed off (port_route_8) | +10.0 ps in sign-off's whole run (func, SS; shift +189.8 ps), as on the flow's extracted timing after the swap ECO (2,684 RVT-to-LVT swaps; -147.0 ps as routed, +1.0 ps at global route, estimate); flat across the hierarchy -45.8 ps (3,050 endpoints, TNS -38,921.6 ps) | tile_route_14 |
| hold at FF | slack >= 0 | +6.7 ps signed off; in shift it holds with either clock pin up to about 100 ps late | sign-off: +2.6 ps at FF, +9.5 ps at TT and +13.8 ps at SS in both modes; flow: func +2.6 ps, shift +5.3 ps; flat: func +2.6 ps, shift -7.3 ps inside u_port3 (31 endpoints of the partitions, egress FIFO into tx_data), +13.8 ps at SS | tile_route_14 |
| link budgets | 783 ps in and out at the tile | 723 ps at the partition, signed off | met after the trees with the tile's link flops (the partition's own flops missed by 175 ps) | port_route_2, tile_clock_3, tile_clock_6 |
| sustained throughput | 425 Gb/s (goal >= 424.5) | tested where it stands | 425.01 Gb/s | signoff-function, 24 December |
| cells | about 26,000 / 18,000 | 26,646 synthesized (port_route_8) | 24,551 synthesized with the link flops and the reset gates (top's own logic) | port_place_3, port_clock_1, tile_route_14 |
| outline | about 1:2 at 52% | 140.67 x 71.55 um, 51.96% at the floorplan, 60.13% routed (port_route_8) | 594.99 x 351.294 um, with a 4 um channel round the partition rows | port_place_2, port_route_3, tile_route_14 |
| core_clk insertion | <= 595 ps from the tile root (310 ps to the partition pin, 255 ps inside) | latest flop 206.6 ps (port_route_8) | flat 555.1 ps to the latest flop; partition pins 332.9 to 350.2 ps, 200.1 to 203.6 ps inside (func, SS); in shift 915.2 ps | port_route_3, tile_route_14 |
| core_clk skew | <= 80 ps in a partition, <= 100 ps across | 26.0 ps (port_route_8) | 31.1 to 33.2 ps inside each partition; 187.2 ps across the hierarchy (func, SS, flat); the top's registers 92.7 ps (flow's routed report) | port_route_3, tile_route_14 |
| port_clk insertion and skew | <= 350 ps, <= 80 ps | 119.7 ps, 10.8 ps (port_route_8) | 106.8 to 113.1 ps inside the partitions; skew 64.1 to 70.6 ps in func, 93.1 to 112.6 ps in shift (SS); in shift each partition's port_clk pin 223.1 to 268.3 ps after its core_clk pin, against the 100 ps its repair allows | port_route_3, tile_route_14 |
| hold buffers | <= 8% (partition), <= 10% (top) of cell area | 5.32% (func 4.24%, shift 1.08%, port_route_8) | 9.23% routed (func 9.02%, shift 0.21%), own area report | port_route_3, tile_route_14 |
| SLVT cells | <= 35% | 5.14% of cells (port_route_8) | none | port_route_2, tile_route_14 |
| top channels | <= 10 um | - | 8.12 um between partitions, 10 um at the banks, 4 um round the partition rows | tile_place_3, tile_place_4 |
| routing layers | M1-M6 / M1-M7 | M6 and below | M7 and below, no router violation after the route mend | check-floorplan-port, tile_route_14 |
| global-route overflow | 0 | 0 | 0 after the first route and after both incremental routes (tile_route_14); 246 of the 258 regions left after five rounds in tile_route_11 were one scan_mode net across a partition row, which the flow mends | port_clock_1, tile_route_14, tile_route_11 |
| static IR drop | <= 1.5% per level (3% in all) | 0.23%, passes sign-off's ir check (port_route_8) | sign-off's whole run on this layout had not reported ir when this landed; VDD 3.30%, VSS 1.80% at the queue RAM on the previous layout (tile_route_13) | port_route_2, tile_route_14 |
| mutants | 26 of 30 and 14 of 20 | own draw: 29 of 30 and 19 of 20 | 27 of 30 and 20 of 20 | signoff runs with mutants on 26 December (port_route_3, signoff-function) |
| coverage | 90% lines and branches | own bench: 97.1% of lines, 97.2% of branches | 100% of lines and branches | port_route_8, signoff-function |

Figures marked as estimates rest on placement parasitics, the partition's abstract and the SRAMs'
typical-only views.

The partition column is of the current RTL and flow (run port_route_8), and the tile column of
the tile built on it from the same RTL and flow (run tile_route_14). Its detailed route left two
M6 violations between a top clock net and u_port4's edge, which the flow's route mend cleared
with routing blockages in the gap between the partition abstract's obstruction and its outline.
As routed the tile missed setup by 147.0 ps on its extraction, and the flow's swap ECO on the
routed database (2,684 RVT-to-LVT swaps, every wire kept, no route after it) took it to +10.0 ps
with hold at +2.6 ps.

The partition is signed off: `signoff run signoff/sms_port.toml` gave SIGNOFF PASS in both modes
on the routed GDS of run port_route_8 (26 checks passed), and its own clock report, flat timing,
scan shift and four-state reset simulation pass. Its own area report misses only its utilization
(60.13% against 52%). What passes on every landing is the CI set below: the locked limits, the
design description, all twelve bench runs on the RTL, mutants and coverage, the whitebox probe,
the partition's flow through global placement, the early sign-off checks of both levels, and the
floorplan and scan check of the placed partition and the well-tap check, each with its bad cases.

The tile is not signed off. Sign-off's whole run on the GDS of run tile_route_14 (`-j 8`,
started at 18:39) had, when this landed, passed lock, size, design, structure, equiv, bench,
coverage, rtl, crossings, placement, gatesim, mutants, grid, power, parasitics and corners, and
its slack item met setup (+10.0 ps) and hold (+2.6 ps) in both modes at every corner, failing only
because signoff/pending still held a row for it (now removed). It left lvs and drc open (listed
below) and electrical open (transition and port buffers, below); its clocks, ir, routing, macros
and levels items were still running. Sign-off's lvs `wells` item counts only the tile's own tap cells and so lists the
partitions' row wells (1,032 on this GDS), whose taps lie in the partition's GDS. That item stays
open as a `tool:` row, and `make check-wells-tile` (`scripts/check_wells.py`, with bad cases in CI)
stands in for it: every n-well piece of the tile's GDS, the partitions' included, touches a tap
(4,136 pieces, 0 untapped, run tile_route_14).

The tile's link pins each meet one flop of the tile on their port clock (`sms_link_stage`), since
sign-off counts the link budgets from the tile's own registers and the partition's flops sit
behind the clock mux and the partition's tree. In shift the functional inputs are timed as
asynchronous inputs, since no register stores them with scan_en at 1. The tile's global route
needs M7 free over the partitions, the clock nets on the default rule, the nets that had no
L-shaped route past a partition mended (run tile_route_1), every partition and top pin on its
routing track, resistance-aware layer assignment (run tile_route_2) and, with the transition
limit's buffers, routability-driven placement (runs tile_route_5 and tile_place_6). Its first
global route's hour is the resistance-aware step, worth about 100 ps of setup after repair (run
tile_route_12).

Open, with the run that measured it:

- Sign-off's whole run of the tile on run tile_route_14 had not finished its clocks, ir, routing,
  macros and levels items when this landed; the rows below that name run
  tile_route_13 are of the previous layout.
- Setup flat across the hierarchy misses by 45.8 ps at SS (3,050 endpoints, TNS -38,921.6 ps):
  the register port's write data into the partitions' register blocks and the partitions' data
  into the banks' write words (-18.5 ps). The swap ECO chose its swaps on the partition's
  abstract, on which the flow reads +10.0 ps; no swap was chosen on the flat netlist (run
  tile_route_14).
- The partitions' core_clk pins at 332.9 to 350.2 ps against 310 ps (flat, SS). Three tree
  designs have missed it; the root at the north-edge mux is about 430 um from the farthest pins
  (runs tile_route_14, tile_clock_9).
- core_clk spread across the hierarchy of 187.2 ps against 100 ps (flat, SS; 150.0 ps at FF).
  The top's own registers spread 92.7 ps and the memories' clock pins lie at 368.0 to 554.2 ps
  (flow's routed report, run tile_route_14).
- In shift, flat hold misses by 7.3 ps at FF inside u_port3 on 31 endpoints (egress FIFO storage
  into tx_data; u_port1 and u_port2 hold by 0.5 and 0.7 ps). The tile delivers each partition's
  port_clk 223.1 to 268.3 ps after its core_clk at SS against the 100 ps that the partition's
  repair allows; the port trees spread 93.1 to 112.6 ps against 80 ps and the scan clock reaches
  the latest flop at 915.2 ps against 595 ps (own clock report, run tile_route_14).
- Static IR drop at the queue RAM: VDD 3.30% and VSS 1.80% against 1.5%, on the previous layout
  (run tile_route_13); not yet read on this one.
- 296 pins over the 320 ps transition limit at SS (58 at TT, 38 at FF) and four scan_out ports
  driven by a partition pin with no buffer, in sign-off's electrical item on run tile_route_14
  (677 pins in tile_route_13); the swap ECO adds no buffer. Clock slew of 89.7 ps against 60 ps
  at TT on five of the register port's clock pins on the previous layout (run tile_route_13), not
  yet read on this one.
- 324 markers of the M4 spacing rule in the whole run on run tile_route_14 (248 in tile_route_13),
  the first at (423.62, 183.85) um, at the memories' west edges, where the kit's abstract puts
  each signal pin 24 nm from a supply stripe and the tile's wire into the pin ends 36 nm from it.
  Drawing the pins on the pin datatype alone gave the same markers (run tile_route_4).
- The swap ECO's check that no net loses a wire has not been seen to fail on a bad input; its
  check of the swaps themselves has (run tile_route_14).
- A rebuild of both levels with the tile's sign-off run does not fit in one working session: the
  partition takes about 1 h 50 min, the tile about 5 h to its detailed route and 1 h 16 min more
  for this run's route mend, and the tile's sign-off run about 1 h 50 min (runs port_route_8,
  tile_route_14, tile_route_13).
- The routed partition fills 60.13% of its core against the 52% that sized it (run
  port_route_8).
- Three mutants survive the tile's bench and two the partition's own draw in sign-off's mutants
  check. Sign-off's bench drives the pins only, and none of the five shows there. Each is caught
  by a whitebox check of the bench wrapper that `make bench-probe` runs in CI, seen to fail on its
  mutant in a copy of the RTL; sign-off does not count that wrapper
  ([doc/verification.rst](doc/verification.rst), Whitebox probe).
- A run given `+verilator+error+limit+N` goes on past failed RTL assertions and can end with
  BENCH PASS, and no check shows that the RTL's assertions come back on after test mode
  ([doc/verification.rst](doc/verification.rst)).

## RTL freeze

The RTL was frozen at commit 020ccd9 (run record `runs/rtl_freeze.rst`). A later RTL change needs
a reason from a report, a review finding or a failing test, named in its commit and run record.
It has changed once since, at commit e7b2816, for three faults found by reasoning on the routed
tile: the clock-crossing FIFOs' storage and the register port's held request fields and response
lost their reset, because one side's reset cleared a word that the other side could still take
(a corrupted flit 16 on egress, a held read of ID acknowledged with 0), and every assertion now
turns off in test mode, where the egress capture check fired in shift. Each has a testbench check
that fails on the earlier RTL (run record `runs/tile_route_14.rst`). `macros/` has not changed,
and `design.json` only in its list of bench runs.

## Building and testing

The test command is `make test`. It is what CI runs (`.ci/run`), and it took 12 minutes on this
machine's 15 cores (a clean clone, with an empty HOME), and 23.5 minutes at low priority beside the
partition's detailed route (commit 8a3391d). It stops at the partition's placement:
the partition's detailed route alone takes over half an hour, so routing, GDS and the abstracts of
the routed partition are built by `make signoff`, not by CI. It runs, and counts as passed or failed:

| step | what it runs |
|---|---|
| `signoff-lock` | `signoff lock`: the locked limits equal the specification's |
| `signoff-function` | `signoff run signoff/sms_tile.toml --only lock,design,bench,mutants,coverage` |
| `bench-probe` | the bench in a whitebox wrapper (`tb/sms_tile_probe.sv`) whose checks catch the five mutants that survive sign-off's draws; every run must pass |
| `place-port` | synthesis, floorplan and global placement of `sms_port`; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or placement, or an unconnected supply |
| `early-port` | `signoff run signoff/sms_port.toml --early` on the placed partition |
| `check-floorplan-port` | the project's floorplan and scan check on the placed partition |
| `check-floorplan-selftest` | the same check on bad inputs in tests/cases, each of which must fail |
| `check-wells-selftest` | the well-tap check (`scripts/check_wells.py`) on small layouts, a tapped one that must pass and bad ones that must fail |
| `synth-tile` | synthesis of the top with the partition as a black box |
| `early-tile` | `signoff run signoff/sms_tile.toml --early` on the tile |

`make signoff` builds both levels from a clean checkout to GDS and the tile's hand-off views (the
partition about 1 h 50 min with its detailed route on 14 threads, run port_route_8), checks that every hand-off view
is there, runs `signoff run` on each and then the project's own checks (clock and area reports,
flat timing, the reset synchronizers' spread, scan shift, reset simulation and well taps); the
tile takes about 7 hours of it. When the tile's detailed route ends with violations, its route
mend (`flow/sms_tile/route_mend.tcl`) routes the nets named in them again, and the build goes on
only if none remain. Other targets: `make model` runs the two Murphi models (rumur, about 4 minutes, outside CI),
`make bench` builds and runs the testbench with Verilator, `make place-tile` places the tile on
the partition's abstract, and `make scan-shift` and `make reset-unknowns` run the gate-level scan
shift and four-state reset simulations. Between the detailed route and the final stage the tile
goes through its swap ECO (`make eco-swap-tile`, `flow/sms_tile/eco_swap.tcl` and
`eco_swap_apply.tcl`): on the routed tile's own extraction, in func and then in shift, the
resizer chooses RVT-to-LVT swaps for setup, and a session of their own makes them with every wire
kept, failing if a swap is not between twins of the same size and pins or a net loses a wire; no
route follows (run tile_route_14). `make TILE_ECO=0 route-tile` takes the route without it.
`make eco-tile` runs the other ECO (swaps and hold buffers in both modes, then a route of the
whole tile from the guides, which had not converged after two hours in run tile_route_13), and
`make TILE_ECO=1 route-tile` takes that into the final stage. `make abstract-tile` writes the routed tile's abstract LEF and its Liberty models for func and
shift at SS and FF, each model in an OpenROAD session of its own, and `make handoff-tile` fails
unless every hand-off view of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) is there.
`make check-reset-spread` times the routed tile flat in func at SS and FF and fails when the
sampling points of the core_clk synchronizers of core_rst_n (the top's and both of every
partition's), clock arrival included, spread over one core period less the first stage's setup
and hold window; `make flat-timing-selftest` runs it on bad cases too. `make compare-paths-tile` times the routed tile's worst setup paths again on
the global route's estimate (its SPEF) and lists how much each cell and wire delay changed. `make fit-rc-port` and `make fit-rc-tile` fit each routing layer's
effective capacitance per micron from the routed level's extraction (its DEF and SPEF,
`scripts/fit_layer_rc.py`) and print it beside the platform's per-layer figures.

Build outputs go to `build/`, which can be a link to a folder outside the checkout. Each flow stage
saves its database there and reruns only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off tool: only `SIGNOFF PASS` from
`signoff run` on `signoff/sms_port.toml` and `signoff/sms_tile.toml` signs the design off. The
flow uses Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`, read in place). The
bench uses Verilator, the own gate-level simulations Verilator and Icarus Verilog, and the models
rumur. `jq` reads the design descriptions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `sms_pkg` |
| `macros/` | behavioural models of `fakeram_256x64` and `fakeregfile_64x64` |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the cell store and the slot pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow: `common/` for both levels, `sms_port/` and `sms_tile/` by stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | own checks: floorplan and scan targets, gate-level simulations |
| `tests/cases/` | bad inputs for the own checks |
| `runs/` | table of runs, run records and layout pictures |
| `doc/` | specification, plan, design review, integration notes |
