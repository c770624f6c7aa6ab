# YAMBA-ACQ

YAMBA-ACQ is the dual-band L1/L5 GNSS acquisition engine of an industrial receiver: one flat block, `yamba_acq`, on sky130hd at 81.84 MHz, with two 1,024-point FFT correlators, nine SRAM macros and an AHB-Lite register file. It records a 1 ms L1 snapshot, searches it for one satellite at a time over up to eight Doppler bins, and confirms each detection with a 0.1 ms L5 window searched at ten times the code resolution.

The design is described in doc/specification.rst and its ports and registers in doc/interface.rst.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. Besides it the project uses Yosys, OpenROAD, Verilator, KLayout and Python 3 with NumPy, as installed on the machine.

## Test

    make test

runs the model's self-test, the check that tests/cases equals its generator's output, the unit benches, `signoff run signoff/yamba_acq.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database. `.ci/run` calls it.
