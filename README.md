# Balas-REQ

Balas-REQ is the reflection equalizer of a coherent digital-subcarrier DSP: an
ASAP7 hard macro at 1.0 GHz that takes one dual-polarization 16-QAM symbol per
cycle, removes four configurable echoes with a tail whose gains are shared by
eight subcarriers and rotated per subcarrier, equalizes the result with a 2x2
complex short equalizer, and adapts both from a radius-directed error. It is a
5:1 strip of about 50,000 cells and nine SRAM macros between the subcarrier
demultiplexer (north) and carrier recovery (south).

![Placed layout, run r01](doc/images/placed.png)

The design is **not signed off**. It is placed at full size with timing met at
the slow corner before the clock tree. The clock tree, routing and the whole
sign-off run come next.

## Targets and results

Figures come from commit 1392282 (run r01 in runs/ and the sign-off function
checks on that commit) unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | worst slack +2.1 ps, ideal clock, after placement | r01 |
| hold | met at SS and FF, 8 ps uncertainty | -5.9 ps at FF on the SRAM address pins, not yet repaired | r01 |
| size | about 50,000 cells | 49,746 cells at `TAPS_PER_ARM` = 2 | r01 |
| outline | 53% starting utilization, 5:1 | core 355.48 x 71.28 um, die 357.64 x 73.44 um | r01 |
| throughput | one symbol per cycle sustained | `symbols_per_cycle` 1.0000 | bench, workload run |
| adaptation latency | at most 10 cycles | `error_to_tap_cycles` 8 | bench, latency run |
| Vt mix after recovery | SLVT at most 35%, RVT at least 35% | not measured yet | |
| static IR drop | at most 2% per rail | not measured yet | |

## What is closed and what is open

Closed:

- The specification with its arithmetic, framing, staging and reset rules
  (doc/specification.rst), the interface with the register map and the
  outcome wherever requests meet (doc/interface.rst), and the proof of the
  history bank schedule (doc/history_schedule.rst).
- The design review table (doc/design_review.rst), with the test or run that
  covers each row.
- The bit-exact reference model (model/) and its vectors (tests/cases/).
- The full RTL (rtl/) and the self-checking testbench (tb/), whose 12 runs pass
  bit-exact against the model. Coverage and mutants pass in the sign-off
  command.
- Constraints for `func` and `shift` (constraints/) and the flow through
  detailed placement with 8 scan chains (flow/), with placed setup met at SS.

Open:

- Hold at FF on the SRAM address pins (-5.9 ps), which the clock tree's early
  SRAM clock is meant to cover.
- Clock tree, routing, fill, GDS, the whole sign-off run, power and IR, the Vt
  recovery and the hand-off views.
- Design review row R18: the tail correlation turns for a subcarrier whose
  equalizer settles at another phase. The specification lists it as a limit,
  and the correction waits for its own review.

## Using the repository

The tools are the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD, Verilator,
Python 3 and KLayout, the team's synthesis, layout, simulation and
equivalence tools (tools/README.rst lists each with its version and the steps
it runs), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-check, vectors, history unit bench, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan check, equivalence and early sign-off |
| `make place` | synthesis, floorplan, grid, scan, placement and repair into build/flow/ |
| `make bench` | every bench run on the RTL |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the model |
| `signoff run signoff/balas_req.toml` | the whole sign-off |

`build/` is the only output folder and is never committed.
