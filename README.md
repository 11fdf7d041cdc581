# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Routed block of run 017: SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. Run
017 is run 015's routed block (RTL of commit `5dd269e`, frozen; flow of commit `b4c923c` to
detailed routing) after two rounds of the scripted ECO stage, signed off
in full; its record is `runs/017-eco-round.rst`. Figures that rest on the SRAMs' typical-only
timing views are estimates. The flow of the current commit differs from run 017's in the clock
tree, the scan steps, the repair margins and the ECO stage (`runs/018-clock-tree.rst`), and no
block has yet been built with it.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | met at every corner in both modes on the routed and extracted block (setup -8.3 ps and hold -4.1 ps in run 015) | run 017 (sign-off slack) |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -3.5 ps after setup repair at placement (-50.4 ps before) | run 015 |
| Fabric clock                         | 2.5 ns                    | met on the routed block                    | run 017 (sign-off slack)       |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles for every beat of every format and component, with credit throttling and resets | run 016 (`make latency-proof`) |
| Cells                                | about 125,000 (planned from the first synthesis; ceiling 250,000) | 124,026 synthesized, 135,559 standard cells routed (fill aside) | runs 015 and 017 |
| Die area                             | at most 68,000 um2        | 67,621 um2 (316.224 x 213.840 um, 1.48:1)  | run 015                        |
| Starting utilization                 | 52%                       | 52.0% at the floorplan                     | run 015                        |
| SLVT share                           | at most 32% of cells      | 9.7% routed                                | run 017 (`make check-vt`)      |
| Signal layers                        | M1 to M7, every third M7 track left to the top | no M7 shape on a reserved track in the routed DEF (`make check-routed`) or the LEF view; both instances on a 0.192 um grid in N and FS (`make check-lef-placement`) | run 017 |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | run 017 (sign-off grid)     |
| clk skew, functional registers       | at most 75 ps at SS (extracted) | 81.9 ps (355.4 to 437.3 ps); 67.4 ps at FF | run 017 (`make check-clock`) |
| Hold buffers                         | budgeted (finding R9)     | 3,750 after the tree, 980 at global route, 886 and 98 in the ECO rounds | runs 015 and 017 |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | run 015                        |
| Detailed routing                     | no violation              | router: 0 markers after pass 6 in each ECO round (53 minutes on 12 threads, 48.9 GB); sign-off routing fails on the wires as the stage re-encoded them | run 017 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 36 to 77 ps ahead at FF, 59 to 127 ps at SS (extracted) | run 017 (`make check-clock`) |
| Static IR drop                       | at most 3% per rail       | passes on the routed block at the workload's power; estimates (SRAM views typical only) | run 017 (sign-off ir) |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

The planned size was first set at about 50,000 cells. The first synthesis at three lanes gave
135,948 cells (run 001), since each lane has twelve real 8 by 14 multipliers and twelve tap clips
(about 19,700 cells a lane) and the classifier with the coefficient unit takes about 32,800; the
plan was corrected to about 125,000 cells. The breakdown by unit is in `doc/architecture.rst`,
section 8.

## Status

The block is not signed off, and release 1.0 is not signed off either. Run 017 took run 015's
routed block through two rounds of the ECO stage and a full `signoff run` (`build/signoff-full18`).
Setup and hold now pass at every corner in both modes, and so do the slews at TT and FF. Open
in `signoff/pending`, with their figures:

- electrical: 10 pins over the 0.32 ns slew limit at SS, at the end of one 230 um scan step.
- clocks: one clock pin at 63.4 ps against 60 ps at TT.
- routing, drc and lvs: the ECO stage extracted the block before saving it, which re-encodes every
  wire as one path. Sign-off's rule check then finds minimum-area and corner-spacing faults in the
  database's wires (32,796 M2 minimum-area among them), and the GDS streamed from it has wrong
  via enclosures and 20 missing M2 stubs. The stage now saves the router's own wiring first; that
  has not yet run through a round.
- record: the endpoint counts changed with the shift constraints, so `runs/signoff.csv` is to be
  recorded again from the signed-off run.
- own:clock_skew: 81.9 ps of skew among the functional clk registers at SS, against 75 ps.

With the constraints of the current commit, sign-off's crossings and slack checks pass on run
017's block (`build/signoff-sdc18`). The current flow (`runs/018-clock-tree.rst`) balances each
clock gate's branch onto the registers' mean, which on run 015's placement narrowed the
registers' spread from 95 ps to 58.7 ps at placement parasitics (23 access flops beside the SRAMs
aside) and cut the hold buffers after the tree from 3,750 to 3,214. It also chains long scan
steps through a buffer every 60 um, gives the chain heads 20 ps more hold margin, limits nets to
64 loads and repairs setup with a 10 ps margin in the ECO stage. A rebuild from detailed placement
with it has not been run.

RTL freeze: the RTL of commit `5dd269e` is frozen. No report since calls for an RTL change.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings covered by their tests (`doc/design_review.rst`).
- Latency proven beat by beat from the window register's load to `pix_out_data` (8 cycles), by a
  tap bound into the window unit outside the sign-off bench (`make latency-proof`, run 016); the
  sign-off bench stays at the ports and measures 11 cycles from credit to beat.
- Setup and hold on the routed block (run 017), and the scan-enable paths of mode `shift`, timed
  as a clk input under the 4 ns shift budget (+2,611 ps setup at SS, +20.3 ps hold at FF).
- The reserved M7 tracks: the routed DEF has no M7 shape on them. The 50 "M7 jogs" of run 015 were
  M6 wires after a `VIA67`, which the track check had read as M7; it now follows the route onto the
  via's other layer (`tests/cases/routed_tracks`).
- Run 017's sign-off passes lock, size, structure, bench, design, placement, equiv, coverage,
  grid, gatesim, power, mutants, parasitics, corners, macros, ir, rtl, sdc and goals; with the
  current constraints also crossings and slack.
- The project's own checks on run 017's block: scan shift through all 8 chains, X after reset,
  SLVT share, floorplan and routed tracks, LEF tracks and placement grid pass; the clock check
  fails on the skew budget.
- `.ci/run` passed on a fresh clone of commit `1e770ef` with an empty home folder (23 minutes).
- The per-stage setup slack table (`doc/stage_slack.rst`, from run 015) and the integration notes
  for two instances (`doc/integration.rst`).

Open:
- The sign-off items above, and the rebuild with the current flow.
- OpenROAD's incremental detailed routing flagged 1,750,838 markers by 30% of its first pass on
  the ECO's changed database, so the ECO stage routes every net again (about an hour).
- The synchronizer first-stage rule of the floorplan check matches by structure and missed a
  synchronizer whose input comes through logic in a deliberately broken database; the scan shift
  check caught it by name.
- Known test weaknesses: two mutants survive (survivors 24 and 106), and no port-level stimulus was
  found that catches either; the reasons are in `doc/release_notes.rst`. The latency proof runs on
  the RTL only, since the flat netlist has no window unit to bind to.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks with mutants and coverage, the latency proof, the
routed-track check's test cases, the flow through global placement, `signoff run --early` on the
placed database, and the floorplan and scan check.
`make signoff` rebuilds everything from a clean checkout to GDS, runs the ECO round and the
hand-off views, then the whole sign-off and the project's own checks. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views` and `make model` (regenerates the test vectors from the reference model).
Each stage is redone only when its inputs change, so `make finish` resumes at the first stage
whose inputs are new. Detailed routing of the block takes about 55 minutes on 12 threads
(`ROUTE_CORES`) and up to 49 GB of memory, so a machine of 48 GB needs swap for it; the ECO stage
routes the block again in the same time. Other project checks: `make latency-proof`,
`make check-lef-placement` and `make stage-slack STAGE_RUN=NNN`.

Tools that the project needs, as installed on the build machine: `signoff` (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| Folder          | Content                                                                   |
|-----------------|---------------------------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module per file                                    |
| `tb/`           | Self-checking top-level testbench                                         |
| `model/`        | Bit-exact reference model, vector and ROM generators                      |
| `tests/cases/`  | Test vectors written by the model                                         |
| `constraints/`  | SDC for modes `func` and `shift`                                          |
| `flow/`         | Tcl flow by stage, driven by the `Makefile` through OpenROAD-flow-scripts |
| `scripts/`      | The project's own checks                                                  |
| `signoff/`      | Sign-off configuration, locked limits and open items                      |
| `doc/`          | Specification, interface, filter function, integration notes, review      |
| `runs/`         | Table of runs and a record of each run that decided something             |
