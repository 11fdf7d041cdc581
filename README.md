# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Routed block of run 022, rebuilt from an empty build folder (the same layout as run 021): SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. Run
022 is the signed-off block: one `make signoff` from an empty build folder, on a checkout of
commit `fadad19` (the flow of commit `1811306`, RTL of commit `5dd269e`, frozen), through
synthesis, the floorplan, placement, the clock tree, routing, the ECO round with its clock flavour
step, the views, the full sign-off run and the project's checks. Every stage repeated what runs
019 and 021 recorded, and the block reads run 021's figures exactly, so a figure marked run 021
holds for run 022 too. The records are `runs/022-empty-folder.rst`, `runs/021-clock-vt.rst` (the
clock flavour step) and `runs/019-rebuild.rst` (the closure flow). Commits after `1811306` change
no input of the flow's stages or of the sign-off configuration. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | met at every corner in both modes on the routed and extracted block: setup +1.6 ps at SS, hold +7.2 ps at FF (run 015: -8.3 and -4.1 ps) | run 022 (sign-off slack) |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -3.5 ps after setup repair at placement (-50.4 ps before) | run 015 |
| Fabric clock                         | 2.5 ns                    | met on the routed block                    | run 022 (sign-off slack)       |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles for every beat of every format and component, with credit throttling and resets | run 016 (`make latency-proof`) |
| Cells                                | about 125,000 (planned from the first synthesis; ceiling 250,000) | 124,026 synthesized, 137,284 standard cells routed (fill and taps aside) | runs 015 and 022 |
| Die area                             | at most 68,000 um2        | 67,621 um2 (316.224 x 213.840 um, 1.48:1)  | run 015 floorplan, kept in runs 019 to 022 |
| Starting utilization                 | 52%                       | 52.0% at the floorplan                     | run 015 floorplan, kept in runs 019 to 022 |
| SLVT share                           | at most 32% of cells      | 9.4% routed                                | run 022 (`make check-vt`)      |
| Signal layers                        | M1 to M7, every third M7 track left to the top | no M7 shape on a reserved track in the routed DEF (`make check-routed`, 5,039 M7 shapes) or the LEF view; both instances on a 0.192 um grid in N and FS (`make check-lef-placement`) | run 022 |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | run 022 (sign-off grid)     |
| clk skew, functional registers       | at most 75 ps at SS (extracted) | 65.3 ps (376.5 to 441.8 ps); 71.2 ps at FF (run 017: 81.9 ps; run 019: 76.8 ps; run 020's attempt: 78.8 ps) | run 022 (`make check-clock`) |
| Hold buffers                         | budgeted (finding R9)     | 3,205 after the tree, 918 at global route, 75 in the ECO round (run 015: 3,750 and 980; run 017 ECO: 886 and 98) | run 019; runs 021 and 022 the same |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | runs 019 and 022                        |
| Detailed routing                     | no violation              | 0 markers (63 minutes on 12 threads and 48.9 GB in run 019, 78 minutes in run 022 on another machine); the ECO round routed every net again to 0 markers (71 minutes in run 022); sign-off routing, drc and lvs pass | runs 019 and 022 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 47 to 84 ps ahead at FF, 73 to 136 ps at SS (extracted) | run 022 (`make check-clock`) |
| Static IR drop                       | at most 3% per rail       | 2.06% VDD, 2.77% VSS at the workload's power; estimates (SRAM views typical only) | run 022 (sign-off ir) |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

The planned size was first set at about 50,000 cells. The first synthesis at three lanes gave
135,948 cells (run 001), since each lane has twelve real 8 by 14 multipliers and twelve tap clips
(about 19,700 cells a lane) and the classifier with the coefficient unit takes about 32,800; the
plan was corrected to about 125,000 cells. The breakdown by unit is in `doc/architecture.rst`,
section 8.

## Status

The block is signed off from an empty build folder, and release 1.0 passed its bars. Run 022
(`runs/022-empty-folder.rst`) rebuilt the whole block with one `make signoff` on a new build
machine, from a checkout of commit `fadad19`, and its sign-off run ended SIGNOFF PASS
(`build/signoff/magway_ilf`: 29 checks passed; frozen, antenna, rebuilt, levels and faults had
nothing to judge), and every project check that the target runs passed.
On the same block, `signoff run --release`, with nothing open, ended SIGNOFF PASS with the
release bars (`build/signoff-release22`; its record check compared the 17 figures with run
019's recording and passed), and a run of its own with `--record`, which also ended SIGNOFF
PASS, wrote `runs/signoff.csv` from run 022 (setup slack and power changed). These two ran from a checkout of commit `1dc4e38`, which
adds the mutant proofs and changes no input of the flow or of the sign-off configuration; the
release commit is the one that records them (this README's). Every stage repeated the log lines
that runs 019 and 021 recorded, the final clk skew, slack, cell count and SLVT share equal run
021's, and the layout picture written from run 022's database is byte for byte run 021's.
`signoff/pending` is empty.

Run 021 (`runs/021-clock-vt.rst`) closed the last item, the plan's 75 ps budget for clk skew,
open since run 017. It first showed, on run 019's extracted database, that the clock-wire model
that run 020 had named was not the cause: the tree stage's M5 model follows the extraction
more closely than the platform's clock figure or the extracted mean (11.0 ps of spread against
20.8 and 22.5 ps), so no tree was rebuilt on another model. It then added a step after the ECO
round: a clock buffer whose registers all lie on one side of the mean takes a faster or slower
threshold-voltage flavour of the same footprint (the ASAP7 flavours differ only in the implant
layers), so no wire changes and the extraction stays the block's own. On run 019's routed block
the ECO round rebuilt the same routing (76.8 ps, +3.37 ps, +7.24 ps before the step), and the
step changed two buffers: the store gate's second-level `clkbuf_2_2_0` to SLVT and the free
tree's `clkbuf_2_0_1_clk_regs` to RVT. Skew fell to 65.3 ps at SS (71.2 ps at FF); setup at SS
went from +3.4 to +1.6 ps and hold at FF stayed at +7.2 ps.

RTL freeze: the RTL of commit `5dd269e` is frozen. No report since calls for an RTL change.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings covered by their tests (`doc/design_review.rst`).
- Latency proven beat by beat from the window register's load to `pix_out_data` (8 cycles), by a
  tap bound into the window unit outside the sign-off bench (`make latency-proof`, run 016); the
  sign-off bench stays at the ports and measures 11 cycles from credit to beat.
- Setup and hold on the routed block at every corner in both modes (runs 021 and 022: +1.6 ps setup at SS
  on `ctu_in_valid` to the CTU skid's ready register, +7.2 ps hold at FF), and the scan-enable
  paths of mode `shift`, timed as a clk input under the 4 ns shift budget.
- clk skew among the functional registers: 65.3 ps at SS on the extracted block against 75 ps
  (`make check-clock`, runs 021 and 022; runs 017, 019 and 020 read 81.9, 76.8 and 78.8 ps).
- Slews and capacitances at every corner, and clock-pin slews: the ECO stage drives each register
  clock pin over 55 ps at SS from a buffer halfway along its wire (three pins in runs 019, 021 and 022).
- Routing, drc and lvs on the ECO round's layout: the stage saves the router's wiring before its
  closing extraction, and the clock flavour step reads and saves it with no extraction between.
- The reserved M7 tracks: the routed DEF has no M7 shape on them, and the LEF view keeps them
  open in both allowed orientations on a 0.192 um grid.
- The project's own checks on run 022's block: scan shift through all 8 chains, X after reset,
  SLVT share, clock tree and skew, floorplan and routed tracks, LEF tracks and placement grid all
  pass.
- The per-stage setup slack table (`doc/stage_slack.rst`) and the integration notes for two
  instances (`doc/integration.rst`), from run 021.
- Reproduction from an empty build folder: `make signoff` on a checkout of commit `fadad19`
  rebuilt the block in run 022 (4 hours 38 minutes from synthesis to the views, then the
  sign-off run and the checks), with the same repairs, hold buffers, ECO edits, clock flavour
  swaps and figures as runs 019 and 021.
- The two surviving mutants are proven equal to the original unit by k-induction (`make
  formal-mutants`), for the outputs and under the conditions that `doc/release_notes.rst`
  section 4.1 gives.
- `.ci/run` passed on a clean checkout of commit `fadad19` (the flow of runs 021 and 022) with an
  empty home folder (30 minutes).

Open:
- Run 020's late-leaf branch step (`runs/020-clock-split.rst`) stays off by default: it gave 78.8
  ps of skew and -7.7 ps of hold at FF.
- OpenROAD's incremental detailed routing flagged 1,750,838 markers by 30% of its first pass on
  the ECO's changed database (run 017), so the ECO stage routes every net again (about an hour).
- Setup at SS is met by +1.6 ps, on a port path whose budget counts from the register mean.
- The synchronizer first-stage rule of the floorplan check matches by structure and missed a
  synchronizer whose input comes through logic in a deliberately broken database; the scan shift
  check caught it by name.
- Known test weaknesses: two mutants survive (survivors 24 and 106), and no port-level stimulus was
  found that catches either. Their proofs stop at the class queue with its coefficient fetch and
  at the SAO-ahead unit, so the rest of each argument rests on reading the RTL
  (`doc/release_notes.rst`). The latency proof runs on the RTL only, since the flat netlist has
  no window unit to bind to.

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
off by default; `make eco ECO_CLOCK_VT=0` leaves out the clock flavour step that follows the round.
Each stage is redone only when its inputs change, so `make finish` resumes at the first stage
whose inputs are new. Detailed routing of the block takes 63 to 78 minutes on 12 threads
(`ROUTE_CORES`) and up to 49 GB of memory, so a machine of 48 GB needs swap for it; the ECO stage
routes the block again in about the same time (85 minutes for the round in run 022). From an
empty build folder to the views took 4 hours 38 minutes in run 022, and the full `signoff run`
about 90 minutes more beside two other sign-off runs. Other project checks: `make latency-proof`,
`make check-lef-placement`, `make formal-mutants` and `make stage-slack STAGE_RUN=NNN`.

Tools that the project needs, as installed on the build machine: `signoff` (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3.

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
| `formal/`       | Formal proofs of the two surviving mutants                                |
| `signoff/`      | Sign-off configuration, locked limits and open items                      |
| `doc/`          | Specification, interface, filter function, integration notes, review      |
| `runs/`         | Table of runs and a record of each run that decided something             |
