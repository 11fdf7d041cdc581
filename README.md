# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Routed block of run 021 (run 019's layout; two clock buffers changed flavour): SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. Run
021 is the signed-off block: run 019's block (rebuilt from detailed placement with the flow of
commit `fb029b9`, RTL of commit `5dd269e`, frozen), with the ECO round run again and the clock
flavour step of commit `1811306` after it, which gave two clock buffers another threshold-voltage
flavour without changing a wire. It was signed off in full (`build/signoff-final21`); its record is
`runs/021-clock-vt.rst`, and run 019's is `runs/019-rebuild.rst`. Commits after `1811306` change
no input of the flow's stages. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | met at every corner in both modes on the routed and extracted block: setup +1.6 ps at SS, hold +7.2 ps at FF (run 015: -8.3 and -4.1 ps) | run 021 (sign-off slack) |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -3.5 ps after setup repair at placement (-50.4 ps before) | run 015 |
| Fabric clock                         | 2.5 ns                    | met on the routed block                    | run 021 (sign-off slack)       |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles for every beat of every format and component, with credit throttling and resets | run 016 (`make latency-proof`) |
| Cells                                | about 125,000 (planned from the first synthesis; ceiling 250,000) | 124,026 synthesized, 137,284 standard cells routed (fill and taps aside) | runs 015 and 021 |
| Die area                             | at most 68,000 um2        | 67,621 um2 (316.224 x 213.840 um, 1.48:1)  | run 015 floorplan, kept in runs 019 and 021 |
| Starting utilization                 | 52%                       | 52.0% at the floorplan                     | run 015 floorplan, kept in runs 019 and 021 |
| SLVT share                           | at most 32% of cells      | 9.4% routed                                | run 021 (`make check-vt`)      |
| Signal layers                        | M1 to M7, every third M7 track left to the top | no M7 shape on a reserved track in the routed DEF (`make check-routed`, 5,039 M7 shapes) or the LEF view; both instances on a 0.192 um grid in N and FS (`make check-lef-placement`) | run 021 |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | run 021 (sign-off grid)     |
| clk skew, functional registers       | at most 75 ps at SS (extracted) | 65.3 ps (376.5 to 441.8 ps); 71.2 ps at FF (run 017: 81.9 ps; run 019: 76.8 ps; run 020's attempt: 78.8 ps) | run 021 (`make check-clock`) |
| Hold buffers                         | budgeted (finding R9)     | 3,205 after the tree, 918 at global route, 75 in the ECO round (run 015: 3,750 and 980; run 017 ECO: 886 and 98) | run 019; the ECO round of run 021 the same |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | run 019                        |
| Detailed routing                     | no violation              | 0 markers (63 minutes on 12 threads, 48.9 GB); the ECO round routed every net again to 0 markers (56 minutes in run 021); sign-off routing, drc and lvs pass | runs 019 and 021 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 47 to 84 ps ahead at FF, 73 to 136 ps at SS (extracted) | run 021 (`make check-clock`) |
| Static IR drop                       | at most 3% per rail       | 2.06% VDD, 2.77% VSS at the workload's power; estimates (SRAM views typical only) | run 021 (sign-off ir) |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

The planned size was first set at about 50,000 cells. The first synthesis at three lanes gave
135,948 cells (run 001), since each lane has twelve real 8 by 14 multipliers and twelve tap clips
(about 19,700 cells a lane) and the classifier with the coefficient unit takes about 32,800; the
plan was corrected to about 125,000 cells. The breakdown by unit is in `doc/architecture.rst`,
section 8.

## Status

The block is signed off, and release 1.0 passed its bars. On run 021's block the full `signoff
run` ended SIGNOFF PASS (`build/signoff-final21`: 29 checks passed; frozen, antenna, rebuilt,
levels and faults had nothing to judge), and `signoff run --release` on the same block, with
nothing open, ended SIGNOFF PASS with the release bars (`build/signoff-release21`). Both ran from
the checkout of commit `1811306`, the commit of the figures, on the build folder that holds run
021's block; the release commit is the one that records them (this README's). The release was
not rebuilt from an empty build folder first (see Open). Its record check compared the 17
figures against `runs/signoff.csv`, recorded from run 019, and passed; the one that moved is setup
slack (+1.6 ps against +3.4 ps). `signoff/pending` is empty.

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
- Setup and hold on the routed block at every corner in both modes (run 021: +1.6 ps setup at SS
  on `ctu_in_valid` to the CTU skid's ready register, +7.2 ps hold at FF), and the scan-enable
  paths of mode `shift`, timed as a clk input under the 4 ns shift budget.
- clk skew among the functional registers: 65.3 ps at SS on the extracted block against 75 ps
  (`make check-clock`, run 021; runs 017, 019 and 020 read 81.9, 76.8 and 78.8 ps).
- Slews and capacitances at every corner, and clock-pin slews: the ECO stage drives each register
  clock pin over 55 ps at SS from a buffer halfway along its wire (three pins in runs 019 and 021).
- Routing, drc and lvs on the ECO round's layout: the stage saves the router's wiring before its
  closing extraction, and the clock flavour step reads and saves it with no extraction between.
- The reserved M7 tracks: the routed DEF has no M7 shape on them, and the LEF view keeps them
  open in both allowed orientations on a 0.192 um grid.
- The project's own checks on run 021's block: scan shift through all 8 chains, X after reset,
  SLVT share, clock tree and skew, floorplan and routed tracks, LEF tracks and placement grid all
  pass.
- The per-stage setup slack table (`doc/stage_slack.rst`) and the integration notes for two
  instances (`doc/integration.rst`), from run 021.
- Reproduction from an empty build folder (a fresh clone of commit `5a598f1`, whose flow inputs
  up to detailed routing are those of run 019): synthesis gave the same netlist apart from the
  source-path attributes, and the floorplan, global placement, resizing, detailed placement and
  clock-tree databases came out byte for byte equal to run 019's; the global-route stage's log
  equals run 019's line for line apart from run times (918 hold buffers, same repairs), though its
  database differs in bytes, which was not traced further.
- `.ci/run` passed on a fresh clone of commit `1811306` (the flow of run 021) with an empty home
  folder (about 36 minutes).

Open:
- A `make signoff` from an empty build folder has not run to its end: the reproduction above
  reached global routing; its detailed routing was started last and had not finished when this
  commit was made, so detailed routing, the ECO round, the views and the sign-off run from an empty
  folder remain to be shown.
- Run 020's late-leaf branch step (`runs/020-clock-split.rst`) stays off by default: it gave 78.8
  ps of skew and -7.7 ps of hold at FF.
- OpenROAD's incremental detailed routing flagged 1,750,838 markers by 30% of its first pass on
  the ECO's changed database (run 017), so the ECO stage routes every net again (about an hour).
- Setup at SS is met by +1.6 ps, on a port path whose budget counts from the register mean.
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
off by default; `make eco ECO_CLOCK_VT=0` leaves out the clock flavour step that follows the round.
Each stage is redone only when its inputs change, so `make finish` resumes at the first stage
whose inputs are new. Detailed routing of the block takes about 63 minutes on 12 threads
(`ROUTE_CORES`) and up to 49 GB of memory, so a machine of 48 GB needs swap for it; the ECO stage
routes the block again in about the same time (80 minutes for the round in run 019, 70 with the
clock flavour step in run 021). From detailed placement to the views took 3 hours 30 minutes in
run 019. The full `signoff run` took 64 minutes in run 019 and 94 in run 021, run beside the
release run and other jobs. Other project checks: `make latency-proof`,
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
