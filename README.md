# Whitebeam-RBF

Whitebeam-RBF is a 16-channel dynamic-focus ultrasound receive beamformer chip
in IHP SG13G2. It stores the samples of 16 ADC channels in eight two-port
SRAMs, reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from compact tables in four single-port SRAMs, weights
the samples and sums them into one 20-bit beam sample every four cycles of its
115 MHz core clock. The chip has about 30,000 standard cells, twelve SRAMs and
a ring of 96 pads, and a 64-element system uses four of them.

![Routed layout](runs/r02_routed.png)

The picture shows run R02: the pad ring with its bond pads, the four rows of
echo and table SRAMs and the routed standard cells between them.

## Targets and results

The layout figures come from the flow at commit 4c47401 (runs R01 and R02);
the RTL is frozen at commit 90370cd. Runs are recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.783 ns, worst of `func`, `shift` and `mbist` at the slow, typical and fast corners | R02 |
| Hold | clean at both corners | +0.083 ns, worst mode and corner | R02 |
| Throughput | at most 4.0 core cycles per set | 3.997 | R02, `test=workload` |
| Read address to output pins | at most 16 core cycles | 9 core cycles | RTL pipeline, doc/plan.rst |
| Standard cells | about 32,000 (64,000 allowed) | 29,900 synthesized with 16 multipliers (24,221 with 8); 44,386 placed with scan, clock tree and repair | S01, R02 |
| Utilization (cells and macros over the core) | 56% | 55.9% | R02 |
| Core and die outline | square, fixed at RTL freeze | core 2,001.12 x 2,003.40 um, die 2,733 x 2,733 um | R02 |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times the power) | 0.38% (4.61 mV) on VDD | R02 |
| Power of the virus window | | 110.5 mW at the typical corner | R02 |
| DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna faults | R02 |
| Memory self-test | passes on all twelve SRAMs in the final netlist | passes in the gate-level runs of the final netlist; stuck cells found in the right SRAMs | R02, `test=mbist` |

The design is not signed off. The whole sign-off run R02 gives SIGNOFF PASS,
but one of the project's own scripts, the clock check, misses its bound, and
that item stands in `signoff/pending`.

* Closed: specification, reference model, RTL of every unit at full size
  (frozen at 90370cd), self-checking testbench (eleven runs, bit-exact
  against the model, 99.7% of lines covered, 90% of mutants caught),
  constraints for the `func`, `shift` and `mbist` modes, synthesis, the
  layout flow from the netlist through scan, clock tree, routing, fill, seal
  ring and GDS, the whole sign-off in every mode at every corner, and the
  own checks of the final netlist (equivalence, scan shift through all eight
  chains, no unknown control output after reset).
* Open: the own clock check (register clock arrivals spread 0.53 ns from
  their mean at the slow corner against its 0.30 ns bound), a rebuild of
  every result from a clean checkout followed by a whole sign-off run, the
  stricter antenna deck on the SRAM pins, quad fences (left out because the
  line control's broadcasts then miss timing), and SPEF views at the maximum
  and minimum RC corners for the hand-off.

## Using the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the integration notes, the design review table |
| `rtl/` | SystemVerilog RTL, one module per file, top `whitebeam` |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases, the case generator, model unit tests, the stuck-cell self-test run |
| `constraints/` | one SDC file per mode |
| `flow/` | the layout flow: staged Tcl scripts and their settings |
| `scripts/` | the floorplan check, the layout picture and the check runner |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

The test command is `bash .ci/run`, which installs what the checks use and
runs `make ci`. Other targets: `make synth`, `make layout THREADS=8`,
`make route THREADS=8` (clock tree, routing, fill, seal ring and GDS),
`make handoff` (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode
and the pin list in `build/handoff/`), `make signoff` (the whole sign-off),
`make release-checks` (the whole sign-off and every own check, counted),
`make equivalence`, `make early`, `make function-checks` and `make bist-stuck`.
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
