# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

Release 2.0 mends three RTL faults and the shift-mode check of `scan_en`, and lays the block out
again: run 024 built it, and run 025 drew its supply stacks again and signed it off (SIGNOFF PASS).
Release 2.1 adds a read-back of the coefficient staging registers to the bench and changes no
RTL, constraint or flow file, so its block is release 2.0's (`doc/release_notes_2_1.rst`).

![Final block of release 2.0 (run 025): SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

Run 024 built release 2.0 with `make views` from an empty build folder (RTL and flow of commit
`dcdda83`), in 4 hours 10 minutes (`runs/024-release-2-0.rst`). Run 025 drew the supply stacks on
its routed block again with the stage of this commit and ran the full sign-off
(`runs/025-release-2-0-signoff.rst`). The figures below come from that run
(`signoff run signoff/magway_ilf.toml --release`) and the project's own checks on the same final
block. Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | met in both modes at SS and FF: setup +6.2 ps at SS, hold +6.4 ps at FF (release 1.0: +1.56 and +7.24 ps) | run 025 (sign-off slack) |
| Fabric clock                         | 2.5 ns                    | met                                        | run 025 (sign-off slack)       |
| Static IR drop                       | 3% per rail, block and top together | 1.51% VDD, 1.46% VSS from the feed points, the block's part (estimates) | run 025 (sign-off ir) |
| Block's IR-drop share                | at most 2.0% per rail from the feed points | 1.51% on the worse rail        | run 025 (sign-off goals)       |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s at 3 lanes; 4.242 Gsample/s for CDEF at 4 lanes (`make bench-lanes4`) | sign-off bench, this commit |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles for every beat of every format and component | `make latency-proof`, this commit |
| Cells                                | about 125,000 (planned from the first synthesis; ceiling 250,000) | 125,470 synthesized, 136,524 standard cells routed (fill and taps aside) | run 024 |
| Die area                             | at most 68,000 um2        | 67,898 um2 (317.520 x 213.840 um, 1.48:1)  | run 024 floorplan              |
| Starting utilization                 | 52%                       | 52.0% at the floorplan                     | run 024 floorplan              |
| SLVT share                           | at most 32% of cells      | 9.8% routed                                | run 025 (`make check-vt`)      |
| Signal layers                        | M1 to M7, every third M7 track left to the top | no M7 shape on a reserved track in the final DEF (4,704 M7 wires and vias) or the LEF view (26,137 M7 shapes), in N and FS on a 0.192 um grid | run 025 (`check-routed`, `check-lef-placement`) |
| Power layers                         | M8 and M9                 | M9 straps (pins), M8 straps along the rows, 1,723 stacks on M2 to M8 | run 025 |
| clk skew, functional registers       | at most 75 ps at SS (extracted) | 69.4 ps (367.6 to 437.1 ps)          | run 025 (`make check-clock`)   |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | run 024                        |
| Detailed routing                     | no violation              | 0 router markers; sign-off routing, drc and lvs pass | runs 024 and 025 |
| Bench coverage                       | 90% lines and branches    | 99.7% lines, 99.5% branches                | sign-off coverage, this commit |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20 (survivors 24 and 107)  | sign-off mutants, this commit  |

The planned size was first set at about 50,000 cells. The first synthesis at three lanes gave
135,948 cells (run 001), since each lane has twelve real 8 by 14 multipliers and twelve tap clips
(about 19,700 cells a lane) and the classifier with the coefficient unit takes about 32,800; the
plan was corrected to about 125,000 cells. The breakdown by unit is in `doc/architecture.rst`,
section 8.

## Status

Closed in the bench at this commit (release 2.1):

- A `COEF_DATA3` write that leaves staging bit 127 as it was fails `+test=coef_load`, which now
  writes every staging bit high and low and reads the four registers back. Bits 127:124 reach no
  filter, so only that read shows the fault. `make bench-faults` applies the fault as a patch to a
  copy of the RTL and fails if the bench passes it (`tests/cases/bench_faults`).

Closed in the RTL and constraints at release 2.0, each with a test that fails on release 1.1 and
passes here (`doc/release_notes_2_0.rst`):

- An SAO stream with `sao_ahead` set is filtered (`+test=sao_ahead`).
- At 4 lanes a CDEF stream reaches one sample per lane per cycle (`make bench-lanes4`).
- An AHB reset in a write's data phase changes no register or coefficient word
  (`+test=resets_ahb_data`).
- The hold of `scan_en` at the 224 `hclk` scan selects is checked in mode `shift` and repaired by
  the flow (`make check-scan-en`).

Closed in the flow at release 2.0, found by the first full sign-off run of release 2.0 (run 025):

- The IR check's feed points follow the database's M9 straps. Release 2.0's die is 1.296 um wider
  and has 33 VDD straps, and the points of release 1.x's 32 had left one unfed
  (`make check-feed-points`).
- The supply stacks keep the deck's M8 spacing from their own net's shapes too, and the stacks
  stage fails on any M8 marker on the whole block (`eco/m8_rules.drc`, `make m8-cases`). Run 024's
  stacks had 539 M8 markers.

Open: nothing in `signoff/pending`.

- A full `signoff run --release` of release 2.1 has not been run. Its bench part (lock, design,
  bench, coverage, mutants) passed at this commit; the block and its layout figures are release
  2.0's (run 025), and the new check has not run on the synthesized or final netlist.

- The locked limits set `ir_drop_pct` to 3.0, and a configuration that includes them cannot set the
  key again, so the 2.0% share is a goal on the same figure.

Releases:

| Release | Commit    | Build                                            | Sign-off                        |
|---------|-----------|--------------------------------------------------|---------------------------------|
| 1.0     | `c9a9a18` | `make signoff`                                   | SIGNOFF PASS (runs 022 and 023) |
| 1.1     | `c2a79f0` | `make signoff` (release 1.0, then `make eco-ir`) | SIGNOFF FAIL on `record` alone (run 023); replaced by 2.0 |
| 2.0     | `16bfb51` | `make signoff`                                   | SIGNOFF PASS (run 025) |
| 2.1     | this one  | `make signoff` (block of release 2.0)            | bench part passed at this commit; full run not run |

Release 1.1's ECO targets (`make eco-ir`, `make views-r11`, `make checks-r11`, `make signoff-r11`)
run at commit `c2a79f0`. Its configuration `signoff/magway_ilf_r11.toml` stays in the tree for that
commit, with the feed points of its 32 VDD straps (`signoff/magway_ilf_r11.sources.toml`), and is
outside the build and CI here. Its stack scripts in `eco/` are a stage of the flow
since release 2.0 (`make stacks`).

Known test weaknesses: two mutants survive (24 and 107, release 1.0's 24 and 106), and no port-level
stimulus was found that catches either; their proofs stop at the class queue with its coefficient
fetch and at the SAO-ahead unit, so the rest of each argument rests on reading the RTL
(`doc/release_notes.rst` section 4). The latency proof runs on the RTL only. `resets_ahb_data` cuts
only the data phase of a `COEF_ADDR` write. The 4-lane build is checked by the bench alone
(`doc/release_notes_2_0.rst` section 4).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks with mutants and coverage, the latency proof, the
routed-track and stack-check test cases, the feed-point check with the straps of release 1.x that
must fail it, the stacks stage's M8 check on small layouts (`make m8-cases`), the 4-lane bench
(`make bench-lanes4`), the bench on the faults of `tests/cases/bench_faults`, each of which must
fail it (`make bench-faults`), the flow through global placement, `signoff run --early` on the
placed database, the floorplan and scan check, the feed-point check on the placed database, and the
`scan_en` hold check on the placed database with a shift SDC that must fail it.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS, the ECO round with its
clock flavour step, the supply stacks (`make stacks`), the hand-off views, `signoff run
signoff/magway_ilf.toml` on the final block and the project's own checks. The target fails if any of
these fails.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make stacks`, `make views`, `make model` (regenerates the test vectors from the
reference model), `make latency-proof`, `make bench-lanes4`, `make bench-faults`, `make check-scan-en`, `make
check-lef-placement`, `make check-feed-points` and `make feed-points` (compares and writes
`signoff/magway_ilf.sources.toml` from the M9 straps of `FEED_DB`), `make formal-mutants`, `make stage-slack STAGE_RUN=NNN` and `make image`
(needs Debian's xvfb; `IMAGE_DB`, `IMAGE_PNG` and `IMAGE_AREA` choose the database, the file and a
close view). `make eco ECO_SPLIT_LIMIT=36` runs the ECO round with run 020's late-leaf branch step,
which is off by default; `make eco ECO_CLOCK_VT=0` leaves out the clock flavour step.

Each stage is redone only when the content of its inputs changes, and its database is kept in
`build/`, so after a stop `make signoff` resumes at the first stage whose inputs changed or whose
result is missing; a stage that was cut off, detailed routing among them, starts again from its
beginning. Run 024 took 4 hours 10 minutes from an empty build folder to the views on a machine of
15 cores and 47 GB of memory with a 40 GB swap file, of which detailed routing took 66 minutes
(peak 49.0 GB, so a 48 GB machine needs swap for it), the ECO round 77 minutes and the supply
stacks 17 minutes (run 025). A full `signoff run` took 75 minutes in run 025.

Tools that the project needs, as installed on the build machine: `signoff` (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3.

## Layout of the repository

| Folder          | Content                                                                   |
|-----------------|---------------------------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module per file                                    |
| `tb/`           | Self-checking top-level testbench                                         |
| `model/`        | Bit-exact reference model, vector and ROM generators                      |
| `tests/cases/`  | Test vectors written by the model, and test inputs of the own checks      |
| `constraints/`  | SDC for modes `func` and `shift`, and the flow's scan additions           |
| `flow/`         | Tcl flow by stage, driven by the `Makefile` through OpenROAD-flow-scripts |
| `scripts/`      | The project's own checks                                                  |
| `eco/`          | Supply stacks at open rail ends, and the top's feed points                |
| `formal/`       | Formal proofs of the two surviving mutants                                |
| `signoff/`      | Sign-off configuration, locked limits and open items                      |
| `doc/`          | Specification, interface, filter function, integration notes, review      |
| `runs/`         | Table of runs and a record of each run that decided something             |
