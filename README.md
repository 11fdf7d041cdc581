# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Placement density of run 012, SRAMs at the west end](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. The
figures of runs 013 and 014 come from the RTL of commit `5dd269e` (frozen) and the flow of
commit `73c1013` (run 014: run 013's global route, routed in detail and signed off in full), those
of the bench from commit `869eea8`. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | routed and extracted: setup -15.7 ps at SS (9 of 44,298 endpoints), hold -1.8 ps at FF (3 scan inputs); +0.1 ps and +10.0 ps at global route | run 014 (sign-off slack) |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -2.4 ps after setup repair at placement (-56.8 ps before) | runs 012 and 013 |
| Fabric clock                         | 2.5 ns                    | met at placement, after the tree and at global route | run 013        |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles in every format and component     | sign-off bench (`latency` run) |
| Cells                                | about 50,000              | 125,751 synthesized, 124,774 placed, 142,139 routed (fill aside) | runs 013 and 014 |
| Outline                              | about 1.5:1, E-W          | 318.38 x 213.84 um die, 1.49:1             | run 013                        |
| Starting utilization                 | 52%                       | 52.4% placed                               | run 013                        |
| SLVT share                           | at most 32% of cells      | 11.0% placed                               | run 013                        |
| Signal layers                        | M1 to M7, every third M7 track left to the top | checked at placement; M7 at 4.1% of its open tracks at global route; reserved tracks open in the LEF view | runs 013 and 014 |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | floorplan check, run 013    |
| Hold buffers                         | budgeted (finding R9)     | 5,140 after the tree, 660 more at global route | run 013                     |
| Global routing                       | no overflow before detailed routing | 0 on every layer; M7 at 4.1% of its open tracks | run 013                   |
| Detailed routing                     | no violation              | 1 marker (M6 spacing at a VSS stack landing) after pass 5, where the run was set to stop; 59,343 after pass 0 | run 014 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 24 to 66 ps ahead at FF when connected (placement parasitics) | run 013 |
| Static IR drop                       | at most 3% per rail       | 2.22% (VDD) and 1.77% (VSS) on the routed block at the workload's power; estimates (SRAM views typical only) | run 014 (sign-off ir) |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

## Status

The block is not signed off. The RTL, testbench, model and constraints are complete. Run 014
took run 013's global-route database (RTL of commit `5dd269e`, flow of commit `73c1013`) through
detailed routing, fill, the GDS, the ECO stage and a full `signoff run` in both modes at every
corner. Detailed routing was set to stop after pass 5 and left 1 marker. Of the sign-off checks,
slack, electrical, clocks and rtl miss (listed with their figures in `signoff/pending`), drc,
routing and record had not ended when the machine running them was shut down, and every other
check passed. That machine's build folder went with it, so run 014's databases, GDS and views
are not on hand; its figures were read off the run's logs while it went on.

RTL freeze: the RTL of commit `5dd269e` is frozen. Its placement, clock tree and global route
(runs 008 to 013) call for no RTL change: the placed setup misses are sizing and buffering misses,
and setup repair at placement now removes them. A later RTL change needs a reason from a report,
a review or a failing test, and is named in `runs/`.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings R1 to R10 and S1 to S6 covered by their tests (`doc/design_review.rst`).
  The `alf` run includes a case of tied and near-tied ALF gradient sums and thresholds.
- `signoff run --only lock,design,bench,coverage,mutants` passes, and so do size and the synthesized
  half of gatesim in a full run (`build/signoff-full12`, commit `9922253`).
- Trial-netlist timing: placed WNS -2.4 ps against the target of -47 ps (runs 012 and 013, the
  same placed figures from two builds).
- `signoff run --early` on the placed database passes its checks (lock, placement, exceptions,
  constrained, sdc; verdict PARTIAL), and the floorplan and scan check passes (run 013).
- On run 013's clock-tree database, as written by the flow, the sign-off checks equiv, structure
  and crossings pass. The scan restitch now renames the net that a `scan_out` port leaves behind,
  which in run 012 had made 24 registers differ from synthesis in the Verilog netlist.
- Timing before detailed routing (run 013): setup 0.0 ps and hold +8.6 ps after the tree's repair,
  setup +0.1 ps and hold +10.0 ps after global route's, all at estimated parasitics.
- `.ci/run` passed on fresh clones of commit `9922253` (48 minutes), of commit `660e7a4`
  (39 minutes) and of commit `73c1013`, the first with the port-register clock buffers
  (45 minutes), each with an empty home folder.
- The ECO stage runs as a scripted stage: on the stand-in (run 009) with repair, legalization of
  new cells only, routing to zero markers, final report and GDS; on the routed block (run 014)
  with nothing to repair.
- Run 014's full sign-off run passed lock, size, bench, design, coverage, mutants, antenna,
  placement, structure, grid, crossings, equiv, macros, gatesim (synthesized and final netlists),
  parasitics, lvs (metal and vias; the SRAMs as black boxes), corners, power, ir, sdc,
  constrained and exceptions on the routed block.
- The project's own checks (`make check-scan check-x check-vt check-clock`) each were seen to fail
  on a bad input; the scan shift check also caught a real fault (a net and an instance of one name,
  which no Verilog netlist can hold) in the first clock-tree database of run 010.

Open:
- Sign-off misses of run 014 (`runs/014-routed-gds.rst`): setup -15.7 ps at SS on 9 endpoints,
  worst from `ctu_in_valid` through a hold buffer to a clock gate's enable; hold -1.8 ps at FF on
  3 scan inputs; slew over 0.32 ns on 140 scan-input pins at SS; one port register 49.8 ps after
  the mean clock arrival (limit 47.15 ps). Global route had read +0.1 ps of setup and +10.0 ps of
  hold: the repair margins did not cover the step to extracted parasitics. The flow now repairs
  with 20 ps of setup margin, 15 ps of hold margin and a 20% slew margin.
- drc, routing and record: no result for run 014 (see above).
- The sign-off rtl check: 3,158 registers differ, and output `pix_out_data[96]`. Yosys turns the
  RTL's register arrays into memories and widens them before it maps them to flip-flops, so that
  flip-flops take the widened memory's word and bit as names (`ring_high[1][0]` holds the RTL's
  `ring_high[2][0]`) and the check pairs registers with the wrong partners. The flow now maps the
  arrays to flip-flops right after `proc` (`flow/synth_arrays.tcl`), and the 101 RTL registers
  that synthesis then merges or makes constant are listed under `[[retimed]]`; on run 013's
  netlist that left 128 points, which come through 39 netlist registers whose names the RTL lacks
  (run 013, section 6). Separately, 56 registers of the RTL have no reset and only ever load one
  value (`pix_out_data[96]`, `cfg_bit_depth[3]`, the lanes' bit-depth stages), so synthesis made
  them constants, while the check starts them from random values.
- Detailed routing takes about 3.7 hours on 12 threads and the machine's whole 47 GB of memory
  with a swap file, and an ECO that changes any net routes the whole block again. The flow now
  takes more global-route capacity off M2 to M4 and less off M5 to M7, and lands the grid's via
  stacks on M6 tracks at minimum width, to cut the M2, M3 and M6 markers of the first passes.
- Port registers: the flow gives early port registers a clock buffer of their own after the tree
  (25 buffers in run 013). On run 014's extracted layout one of 451 port registers stands 49.8 ps
  after the mean at SS (limit 47.15 ps); none is early beyond the limit.
- Clock tree: skew about 150 ps at FF and 170 ps at SS, so hold repair pays for the tree's spread
  (5,140 buffers); the SRAM clocks stand 24 to 66 ps ahead of the registers at FF.
- ECO round: run 014 ran the ECO stage on the routed block with nothing to repair, and it kept the
  routed wiring. Routing only changed nets was tried there and on the stand-in, and fails: the
  router takes up every net of a database that it did not route in the same session, so a round
  that changes anything routes the whole block again from its guides.
- Cell count. The block is about 2.5 times the planned 50,000 cells: each lane has 12 real 8 by 14
  multipliers and 12 CDEF constraints (about 19,000 cells a lane), and the classifier takes about
  32,000. The sign-off size bar (1.5 times the limits file's 100,000) is met.
- The synchronizer first-stage rule of the floorplan check and the scan stitching matches by
  structure, and missed a synchronizer whose input comes through logic in a deliberately broken
  database; the scan shift check caught it by name.
- Known test weaknesses: two mutants survive, and no port-level stimulus was found that can
  catch either. The reset term of a queue entry enable in `magway_class_queue.sv` (survivor 24)
  changes only an entry that every path reloads before it reaches a port. The inverted chroma tag
  choice of the second beat in `magway_sao_ahead.sv` (survivor 106) changes only the first and last
  dealt columns of a band, which are never sent and whose stored words are never read by a filter.
  Both arguments rest on reading the RTL and on comparing every output port, cycle by cycle, of the
  design and of each mutant over all 12 bench runs (no difference); neither is a formal proof.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks with mutants and coverage, the flow through
global placement, `signoff run --early` on the placed database, and the floorplan and scan check.
`make signoff` rebuilds everything from a clean checkout to GDS, runs the ECO round and the
hand-off views, then the whole sign-off and the project's own checks. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views` and `make model` (regenerates the test vectors from the reference model).
Each stage is redone only when its inputs change, so `make finish` resumes at the first stage
whose inputs are new. Detailed routing of the block takes about three hours on 12 threads
(`ROUTE_CORES`) and up to 47 GB of memory; a machine of that size needs swap for it.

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
