# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Placement density of run 008, SRAMs at the west end](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. The
figures come from the commits named in the runs' records (RTL of commit `5dd269e`; flow of commit
`2f7e5d9` for placement and `e6af38a` for the tree and global route). Figures that rest on the
SRAMs' typical-only timing views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | placed WNS -57.3 ps, TNS -826.9 ps (35 endpoints); -5.1 ps, TNS -5.9 ps after repair at global route | runs 008, 010 and 011 |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -57.3 ps                                   | run 008                        |
| Fabric clock                         | 2.5 ns                    | met at placement and after the tree        | runs 008 and 010               |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles in every format and component     | sign-off bench (`latency` run) |
| Cells                                | about 50,000              | 125,751 synthesized, 124,805 placed        | run 008                        |
| Outline                              | about 1.5:1, E-W          | 318.38 x 213.84 um die, 1.49:1             | run 008                        |
| Starting utilization                 | 52%                       | 52.4% placed                               | run 008                        |
| SLVT share                           | at most 32% of cells      | 11.0% placed                               | run 008                        |
| Signal layers                        | M1 to M7, every third M7 track left to the top | checked at placement   | floorplan check, run 008       |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows from commit `cfb14b6`; runs 008 to 011 had M9 only | grid check at the floorplan |
| Hold buffers                         | budgeted (finding R9)     | 2,370 after the tree (13,891 on run 005's tree), 676 more at global route | runs 010 and 011 |
| Global routing                       | no overflow before detailed routing | 0 on every layer; M7 at 4.2% of its open tracks | run 011                   |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | five SRAMs 30 to 64 ps ahead at FF, `u_lb_chroma1` 22 ps behind; with the feeds of commit `100398e`, all six 44 to 60 ps ahead on the same tree | run 010 |
| Static IR drop                       | at most 3% per rail       | not measured on the block                  | -                              |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

## Status

The block is not signed off. The RTL, testbench, model and constraints are complete, and the
flow runs through the clock tree and global routing with their repairs on the real block;
detailed routing, GDS, the hand-off views and the full `signoff run` on the real block are the
next work.

RTL freeze: the RTL of commit `5dd269e` is frozen. Its placement, clock tree and global route
(runs 008 to 011) call for no RTL change: the 35 placed setup misses were sizing and buffering
misses and were repaired after the tree and at global route. A later RTL change needs a reason
from a report, a review or a failing test, and is named in `runs/`.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings R1 to R10 and S1 to S6 covered by their tests (`doc/design_review.rst`).
- `signoff run --only lock,design,bench,coverage,mutants` passes.
- `signoff run --early` on the placed database of run 008 passes its checks (lock, placement,
  exceptions, constrained, sdc; verdict PARTIAL), and the floorplan and scan check passes.
- `.ci/run` passed on fresh clones of commit `2f7e5d9` (52 minutes) and of commit `24f8da6`, the
  first with the M8 straps (58 minutes), each with an empty home folder.
- Clock tree on the real block (run 010): after the tree, setup repair on every violating endpoint
  and hold repair leave no setup or hold miss at placement parasitics. The scan chains are stitched
  again along the built tree: on run 004's tree that took the hold misses before repair from 7,523
  to 962, and on run 010's the repair inserted 2,370 hold buffers against 13,891 in run 005. The
  stitching checks that every functional pin keeps its driver.
- The ECO stage runs as a scripted stage (run 009, on the stand-in): repair, legalization of new
  cells only, routing to zero markers, final report and GDS.
- The project's own checks (`make check-scan check-x check-vt check-clock`) each were seen to fail
  on a bad input; the scan shift check also caught a real fault (a net and an instance of one name,
  which no Verilog netlist can hold) in the first clock-tree database of run 010.

Open:
- Detailed routing, GDS, hand-off views and the full `signoff run` on the real block. Detailed
  routing of run 011 on 12 threads reached 40% of its first pass in 13.5 min with 33 GB of memory
  in use and was stopped; the stand-in (17,564 cells) took 1 h 45 min on 2 threads in all.
  Runs 008 to 011 were built before the M8 straps and the new SRAM clock feeds, so the next
  build starts again from the floorplan.
- Setup timing: the trial-netlist target (placed WNS no worse than -47 ps) is missed by 10.3 ps at
  placement. Routed timing is unmeasured; `signoff/pending` holds the figure.
- Clock tree: the skew is 158 ps at FF and 166 ps at SS (run 010), so hold repair pays for the
  spread of the tree. In run 010 `u_lb_chroma1` got its clock 22 ps after the registers' mean at
  FF; the SRAM clock feeds are now chosen by expected arrival (commit `100398e`), which put all
  six 44 to 60 ps ahead on run 010's tree, but no tree has been built with it yet.
- Power grid. Runs 008 to 011 were built with straps on M9 alone. The flow now adds M8 straps
  along the rows, 0.15 um wide and halfway between two rails (a wide M8 strap cut the rails of the
  other net beneath it off the grid, PDN-0179); the grid check of the floorplan stage passes and no
  via stack is lost, but no placement, route or IR analysis has been run on it yet. On the stand-in
  of run 007 (M9 only) the flow's own IR analysis gave 18.0 mV (VDD) and 20.3 mV (VSS) against
  the 18.9 mV limit.
- ECO round: on the stand-in, its 267 hold buffers took setup from -20 to -103 ps under the
  setup margin of that time (run 009); not yet run with the present settings or on the real block.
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
