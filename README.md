# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Routed block of run 019: SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. Run
019 is the block rebuilt from detailed placement with the flow of commit `fb029b9` (RTL of commit
`5dd269e`, frozen), after one round of the scripted ECO stage, signed off in full
(`build/signoff-final19`); its record is `runs/019-rebuild.rst`. Commits after `fb029b9` change
no input of the flow's stages. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | met at every corner in both modes on the routed and extracted block: setup +3.4 ps at SS, hold +7.2 ps at FF (run 015: -8.3 and -4.1 ps) | run 019 (sign-off slack) |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -3.5 ps after setup repair at placement (-50.4 ps before) | run 015 |
| Fabric clock                         | 2.5 ns                    | met on the routed block                    | run 019 (sign-off slack)       |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles for every beat of every format and component, with credit throttling and resets | run 016 (`make latency-proof`) |
| Cells                                | about 125,000 (planned from the first synthesis; ceiling 250,000) | 124,026 synthesized, 137,284 standard cells routed (fill and taps aside) | runs 015 and 019 |
| Die area                             | at most 68,000 um2        | 67,621 um2 (316.224 x 213.840 um, 1.48:1)  | run 015 floorplan, kept in run 019 |
| Starting utilization                 | 52%                       | 52.0% at the floorplan                     | run 015 floorplan, kept in run 019 |
| SLVT share                           | at most 32% of cells      | 9.4% routed                                | run 019 (`make check-vt`)      |
| Signal layers                        | M1 to M7, every third M7 track left to the top | no M7 shape on a reserved track in the routed DEF (`make check-routed`, 5,039 M7 shapes) or the LEF view; both instances on a 0.192 um grid in N and FS (`make check-lef-placement`) | run 019 |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | run 019 (sign-off grid)     |
| clk skew, functional registers       | at most 75 ps at SS (extracted) | 76.8 ps (371.6 to 448.4 ps); 72.8 ps at FF (run 017: 81.9 ps; run 020's attempt: 78.8 ps) | run 019 (`make check-clock`) |
| Hold buffers                         | budgeted (finding R9)     | 3,205 after the tree, 918 at global route, 75 in the ECO round (run 015: 3,750 and 980; run 017 ECO: 886 and 98) | run 019 |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | run 019                        |
| Detailed routing                     | no violation              | 0 markers (63 minutes on 12 threads, 48.9 GB); the ECO round routed every net again to 0 markers (62 minutes); sign-off routing, drc and lvs pass | run 019 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 47 to 83 ps ahead at FF, 73 to 136 ps at SS (extracted) | run 019 (`make check-clock`) |
| Static IR drop                       | at most 3% per rail       | 2.06% VDD, 2.77% VSS at the workload's power; estimates (SRAM views typical only) | run 019 (sign-off ir) |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

The planned size was first set at about 50,000 cells. The first synthesis at three lanes gave
135,948 cells (run 001), since each lane has twelve real 8 by 14 multipliers and twelve tap clips
(about 19,700 cells a lane) and the classifier with the coefficient unit takes about 32,800; the
plan was corrected to about 125,000 cells. The breakdown by unit is in `doc/architecture.rst`,
section 8.

## Status

The block is signed off: the full `signoff run` on run 019's block ended SIGNOFF PASS
(`build/signoff-final19`): 28 checks passed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge; record wrote the run's figures to `runs/signoff.csv` instead of comparing them. The plan's own skew budget
is still missed (below), and release 1.0 is not signed off.

Run 019 rebuilt the block from detailed placement with the flow of commit `fb029b9`: the clock
gates placed at their registers' centre and each gate's branch fed onto the registers' mean, the
two leaf buffers that ended far behind the mean fed from higher up the tree, long scan steps
chained through a buffer every 60 um, and one round of the ECO stage (`runs/019-rebuild.rst`).
The full `signoff run` on it is `build/signoff-final19`, and `runs/signoff.csv` was recorded from
it. Open in `signoff/pending`, with its figure:

- own:clock_skew: 76.8 ps of skew among the functional clk registers at SS on the routed and
  extracted block, against the plan's 75 ps. Three attempts have missed it: run 017 (81.9 ps),
  run 019 (76.8 ps, the best) and run 020 (78.8 ps), so it stays open with run 019's figure.
  What limits it: the store gate's four second-level buffers stand beside its root, and their
  nets run up to 220 um to leaf buffers beside the SRAMs (175 ps of slew at the far leaves). The
  tree builder sizes them with clock wires on M5 at placement parasitics, under which the gate is
  not among the latest; routed and extracted, its far registers are the latest, and these nets'
  delay moves by about 15 ps from one routing to the next. Routed, half of all clock wire lies on
  M2 and M3 and the extraction gives 49.3 ohm/um against the M5 model's 19.3 (run 020's record,
  section 5): a tree built on a model near the extracted one is the next step. Run 020 fed the late leaves from new
  branches in the ECO round: those leaves came 35 to 55 ps earlier, but another of the gate's
  nets ended 15 ps later and hold at FF fell to -7.7 ps, so the step is off by default
  (`runs/020-clock-split.rst`). The earliest registers are lane 0's multiplier registers.

RTL freeze: the RTL of commit `5dd269e` is frozen. No report since calls for an RTL change.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings covered by their tests (`doc/design_review.rst`).
- Latency proven beat by beat from the window register's load to `pix_out_data` (8 cycles), by a
  tap bound into the window unit outside the sign-off bench (`make latency-proof`, run 016); the
  sign-off bench stays at the ports and measures 11 cycles from credit to beat.
- Setup and hold on the routed block at every corner in both modes (run 019: +3.4 ps setup at SS,
  +7.2 ps hold at FF), and the scan-enable paths of mode `shift`, timed as a clk input under the
  4 ns shift budget.
- Slews and capacitances at every corner, and clock-pin slews: the ECO stage drives each register
  clock pin over 55 ps at SS from a buffer halfway along its wire (three pins in run 019).
- Routing, drc and lvs on the ECO round's layout: the stage saves the router's wiring before its
  closing extraction.
- The reserved M7 tracks: the routed DEF has no M7 shape on them, and the LEF view keeps them
  open in both allowed orientations on a 0.192 um grid.
- The project's own checks on run 019's block: scan shift through all 8 chains, X after reset,
  SLVT share, floorplan and routed tracks, LEF tracks and placement grid pass; the clock check
  fails on the skew budget only.
- `.ci/run` passed on a fresh clone with an empty home folder: commit `8059153` (26 minutes), and
  the flow and record changes of run 020 on a local clone (25 minutes).
- The per-stage setup slack table (`doc/stage_slack.rst`) and the integration notes for two
  instances (`doc/integration.rst`), from run 019.

Open:
- own:clock_skew, above.
- Release 1.0: `signoff run --release` was not run, since its bar admits no
  open item and own:clock_skew is open; release 1.0 is therefore not signed off.
- Run 020 (`runs/020-clock-split.rst`): the ECO round with the late-leaf branch step gave 78.8
  ps of skew and -7.7 ps of hold at FF; the round run again without it rebuilt run 019's block
  line for line (same skew, same extraction), which the build folder now holds. The full
  `signoff run` was not repeated on it.
- OpenROAD's incremental detailed routing flagged 1,750,838 markers by 30% of its first pass on
  the ECO's changed database (run 017), so the ECO stage routes every net again (about an hour).
- A `make signoff` from an empty build folder was not run for run 019: synthesis, the floorplan
  and global placement were taken over from the build folder, whose inputs' content had not
  changed since run 015.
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
`make eco ECO_SPLIT_LIMIT=36` runs the ECO round with run 020's late-leaf branch step, which is
off by default.
Each stage is redone only when its inputs change, so `make finish` resumes at the first stage
whose inputs are new. Detailed routing of the block takes about 63 minutes on 12 threads
(`ROUTE_CORES`) and up to 49 GB of memory, so a machine of 48 GB needs swap for it; the ECO stage
routes the block again in about the same time (80 minutes for the round in run 019). From
detailed placement to the views took 3 hours 30 minutes in run 019. Other project checks: `make latency-proof`,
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
