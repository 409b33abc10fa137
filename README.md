# Hinnoya-RXSEC

Hinnoya-RXSEC is the receive decryption and replay-check block of a Wi-Fi 7
client chipset. It splits the A-MPDUs of three links into MPDUs, decrypts the
protected ones with CCMP-128 or GCMP-256 in parallel crypto lanes, checks FCS,
MIC and PN, releases block-ack sessions in sequence order, and hands plaintext
and descriptors to the RX DMA. It is one flat ASAP7 macro, `rxsec`, closed at
1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, with a 200 MHz register port.

![Final placement of rxsec with the cells coloured by unit and no wires](doc/units.png)

The picture (`make unit-picture`, from the final DEF) shows the L-shaped block
with the notch at the top right. Lane 0 is light blue and lane 1 dark blue,
each beside its key SRAM at the top edge. The eight staging banks (dark green)
stand in the bottom arm, with the scanner (orange), parser (yellow) and drain
(red-orange) around them. At the right end are the key schedule (pink), the
registers (light green), the reorder stage (violet, with its two SRAMs) and
the replay check (brown, with its PN SRAM). Grey cells are the clock trees and
port buffers.

The block has two crypto lanes (`LANES` = 2, set from the first synthesis by
the plan's cell-count rule, see `runs/synth-01-lanes.rst`) and 13 SRAMs. The
layout is 262.44 by 174.96 um with a 104.98 by 77.76 um notch.

## Targets and results

Figures from the release run signoff-04, `make signoff` at the release bars
from a clean checkout of commit 40515ce, which gave SIGNOFF PASS
(`runs/signoff-04.rst`). The recorded run signoff-03 (commit 06bae4f, SIGNOFF
PASS) gave the same layout figures, and its layout is byte for byte that of
run route-04. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps or better | +29.4 ps | signoff-04 |
| Hold at FF / SS, 8 ps uncertainty | 0 ps or better | +8.0 / +29.6 ps | signoff-04 |
| Scan shift mode, setup at SS / hold at FF | 0 ps or better | +368.1 / +8.0 ps | signoff-04 |
| Port budgets (330 ps in, 370 ps out, 2.0 ns register port) | met | met, port registers 21.7 ps from the mean | signoff-04 |
| Die area of the bounding rectangle | at most 45,917 um2 | 45,916.5 um2 | signoff-04 |
| Starting utilization on the L | 64% | 64.0% (66.4% routed) | route-04 |
| Static IR drop | 3% | 2.37% (16.6 mV) | signoff-04 |
| SLVT share / RVT share | at most 35% / at least 35% | 0% / 75.8% (LVT 24.2%) | signoff-04, Vt-mix report |
| CCMP-128 tail, last block to MIC verdict | 25 cycles | 23 cycles | lane tail test, signoff-04 |
| Sustained CCMP-128 throughput a lane | 750 bytes per 1,000 cycles | 768 | `workload` bench run, signoff-04 |
| Signals | M1 to M7 | M2 to M7 | signoff-04 |
| DRC, LVS, routing | no marker | 0, clean, 0 | signoff-04 |
| Clock-pin slew at TT (sign-off's limit) | 60 ps | 46.6 ps | signoff-04 |
| Coverage, lines / branches (design's bench) | 90% / 90% | 98.9% / 98.6% | signoff-04 |
| Mutants caught by the design's bench, all / control logic | 26 of 30 / 14 of 20 | 28 / 19 | signoff-04 |
| Placed cells (plan: about 80,000) | | 78,126 with 13 SRAMs | signoff-04 |
| Power in the workload at TT | | 96.9 mW | signoff-04 |

## Release 1.0

Release 1.0 is the design at commit 40515ce. Its release run, signoff-04, was
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit
with an empty build folder, and gave **SIGNOFF PASS** at the release bars
(30 checks passed, the lock and the kept views among them), with every own
script passing in the same make call (`runs/signoff-04.rst`). The same make
call built every hand-off view (`make handoff`). The commit that carries this
section adds only this README section and the run's records, so its build and
sign-off inputs are those of 40515ce. At the release bars the mutant check
counts the design's own bench alone: 28 of 30 mutants and 19 of 20 in control
logic caught, against bars of 26 and 14. What stays open is listed below.

## What is closed and what is open

Closed:

- The RTL of every unit at full size, frozen (see the specification, which
  lists the two changes made since the freeze). The testbench's 12 runs pass
  in Verilator and in the four-state simulator, among them `interleave`, in
  which the three links' A-MPDUs share the receive stream subframe by
  subframe. A second bench shows that the lane and staging-bank clock gates
  gate.
- The layout through GDS, signed off in both modes: SIGNOFF PASS in
  signoff-03 and at the release bars in signoff-04, each with the project's own scripts passing in the same make call
  (floorplan and layout checks, equivalence, Vt mix, tail, scan shift through
  16 chains of 852 to 853 flops, four-state reset check, the timing models in
  a wrapper).
- The hand-off views: `make handoff` builds the GDS, the LEF abstract, Liberty
  at SS, TT and FF, the netlists, the SPEF, the SDC of each mode and the Vt-mix
  report. The LEF and Liberty are kept in `views/`, and sign-off holds them
  equal to a fresh build.
- The protocol models (`make model`) and the reference model's tests.

Open:

- The router's own check counts 154 markers where the register pins meet the
  notch edge, because it checks them against obstructions that its database
  lays over the notch. Sign-off's routing and DRC checks find none, and the
  smallest case (`make notch-case`, `runs/notch-pins.rst`) shows the cause.
  The row `layout:router_notch` of `signoff/pending` holds it for the
  project's own layout check.
- A replay of a frame more than 2,048 sequence numbers old can move a session
  window (design review, M3).
- With CCMP-128 MPDUs of 11,454 bytes, staging holds one MPDU at a time and
  the block runs at one lane's rate (798 bytes per 1,000 cycles), below the
  three links' peak of about 1,070 (runs throughput-01 and throughput-02).
- IR drop is fed at every M9 strap of the block's mesh, since no chip-level
  bump positions were given. The SRAM views are typical-only, derated.
- Mutant survivors: the second reorder SRAM's write enable and bit 329 of the
  MPDU table, both explained in `doc/verification.rst`.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the reference model's tests, the sign-off command on the lock, the
design description, the testbench, its mutants and coverage, the lane-level
tail test, the bench runs in the four-state simulator, the unit benches, the
four-state reset check, the flow at full size through GDS with its router,
timing and layout checks, the early sign-off on the placed design, the
floorplan check, the equivalence check of the last netlist against the RTL,
the Vt mix, the scan shift through every chain, the hand-off views with
sign-off's check that they equal the kept ones, the LEF check on its bad
inputs, the throughput runs, the notch case and the own checks on their bad
inputs. It took 24 minutes on this machine from an empty build folder.

Other targets:

| Target | What it does |
|---|---|
| `make place` (and `synth`, `floorplan`, `pdn`, `cts`, `route`, `final`, `gds`) | the flow up to that stage, in `build/flow` |
| `make signoff` | rebuilds everything to GDS, builds the hand-off views, runs the whole sign-off and then the project's own scripts (`SIGNOFF_FLAGS=--release` applies the release bars in place of writing the record) |
| `make handoff`, `make handoff-check`, `make handoff-views` | the hand-off views; their check against a sign-off run; the copy of the LEF and Liberty into `views/` |
| `make unit-picture` | the picture above |
| `make notch-case` | the router-marker case at the notch edge |
| `make model` | the two protocol models (outside CI; installs `rumur`) |
| `tests/run_bench.sh`, `tests/throughput/run.sh` | all bench runs in both simulators; throughput by MPDU length |

`build/` is meant to be a link to a folder outside the checkout. Every stage
reruns when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every check of
the block, together with the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
and the open tools Verilator, Python 3 with pytest and the `cryptography`
package (`tests/requirements.txt`), OpenROAD (timing of the wrapper check and
pictures), KLayout (GDS) and rumur (protocol models).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, their interfaces, the lane schedule, throughput, reorder and replay, key install, resets |
| [doc/interface.rst](doc/interface.rst) | ports, streams, descriptor, registers and resets, as seen from outside |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, power grid and clock structure |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: views, clock arrivals, port budgets, resets, scan, power, receive FIFOs, throughput |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they found |
| [doc/verification.rst](doc/verification.rst) | reference model, testbench, test plan and mutant check |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
