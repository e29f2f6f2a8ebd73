# Whitebeam-RBF

Whitebeam-RBF is a 16-channel dynamic-focus ultrasound receive beamformer chip
in IHP SG13G2. It stores the samples of 16 ADC channels in eight two-port
SRAMs, reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from compact tables in four single-port SRAMs, weights
the samples and sums them into one 20-bit beam sample every four cycles of its
115 MHz core clock. The chip has about 30,000 standard cells, twelve SRAMs and
a ring of 96 pads, and a 64-element system uses four of them.

![Placed layout](runs/p03_placed.png)

The picture shows run P03 at detailed placement: the pad ring, the four rows
of echo and table SRAMs and the standard cells between them.

## Targets and results

Figures come from commit 2c7fb03 unless the run says otherwise. Runs are
recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | `core_clk` setup +0.76 ns at detailed placement, ideal clocks, slow corner, `func` and `mbist` | P03 |
| Throughput | at most 4.0 core cycles per set | 3.997 | bench, `test=workload` |
| Read address to output pins | at most 16 core cycles | 9 core cycles | RTL pipeline, doc/plan.rst |
| Standard cells | about 32,000 (64,000 allowed) | 29,822 with 16 multipliers, 24,221 with 8 | S01 |
| Utilization (cells and macros over the core) | 56% | 54.0% at detailed placement | P03 |
| Core outline | square, fixed at RTL freeze | 2,001 x 2,003 um (the macro rows bind) | P03 |
| Setup and hold, all modes, both corners | clean | not yet routed | open |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times the power) | not yet analysed | open |
| Memory self-test | passes on all twelve SRAMs | passes in RTL, 20,488 cycles; stuck cells found in the right SRAMs | bench, `test=mbist` |

The design is not signed off. What is closed and what is open:

* Closed: specification, reference model, RTL of every unit at full size,
  self-checking testbench (eleven runs, bit-exact against the model), bench,
  coverage and mutant checks of the sign-off command, constraints for the
  `func`, `shift` and `mbist` modes, synthesis, equivalence of the
  synthesized and placed netlists with the RTL, and the layout flow from the
  netlist to detailed placement with scan chains stitched.
  Placed setup is met in `func` and `mbist` with scan flops, clock gates,
  5% derates and 250 ps uncertainty in, and all eight scan chains of the
  placed netlist shift correctly.
* Open: the clock tree, routing, fill, seal ring and GDS, the whole sign-off
  run, IR drop, gate-level simulation of the final netlist and the outline at
  RTL freeze.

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
`make equivalence`, `make early`, `make function-checks` and `make bist-stuck`.
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
