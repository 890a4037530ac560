# Idle-power check

The Cimbalom-MUD specification (section Power) limits the idle standard-cell
power, with both clocks running between DMRS occasions, to 15% of the
full-load standard-cell power. We judge it at SS (0.63 V, 100 C) from the
workload's own activity on the final netlist with parasitics. SRAM macro power
is left out of both figures.

## Method

- The RTL bench runs `+test=workload` once to get the marks `load_begin_ns`,
  `load_end_ns`, `idle_begin_ns` and `idle_end_ns`.
- The netlist runs the same bench in Verilator. L and SL cells are mapped to
  the kit's RVT models, which are functionally identical, and physical-only
  cells to the kit's empty stubs. Sequential cells use the two-state models in
  `cells.v`, because the kit's UDP models take about 15 minutes to compile and
  failed the bench in Verilator. The SRAMs use `srams.sv`.
- `harness.cpp` writes one VCD of the cell pins for each window. The gate-level
  run must pass and print the same marks as the RTL run.
- OpenROAD reads the SS Liberty of the LVT, RVT and SLVT cells and of the SRAMs,
  the database, the SDC in `func` mode and the parasitics, then each VCD in a
  session of its own, and reports power for each window.
- `power.py` takes the macro group off the total, checks it against the SRAM
  instances, and prints the ratio with the idle power by kind, by threshold
  flavour and by unit (instance name up to the first `/`).

The check fails when fewer than 90% of the pins are annotated from the VCD,
when a report lacks a section or has a line it cannot read, and when any step
stops or times out.

## Running

    tests/power/run.sh
    tests/power/run.sh --estimate --netlist /var/cache/cimbalom/snap/3_3_stitched.v \
        --odb /var/cache/cimbalom/snap/3_3_stitched.odb
    tests/power/selftest.sh --estimate --netlist ... --odb ...

| option | default | use |
| --- | --- | --- |
| `--netlist FILE` | `6_final.v` of the flow | netlist to simulate |
| `--odb FILE` | `6_final.odb` of the flow | database for the power analysis |
| `--spef FILE` | `6_final.spef` beside the database | parasitics, extracted with the kit's RC rules when there is none |
| `--estimate` | off | placement estimate of the parasitics, for a database before routing |
| `--out DIR` | `build/power-dev` | all outputs |
| `--activity DIR` | none | reuses the VCDs of an earlier run of the same netlist |
| `--idle-window load` | `idle` | takes the idle figure from the load window (self-test) |
| `--sram-invert` | off | SRAM read data inverted between reads, as in the project's models |

`POWER_NETLIST`, `POWER_ODB`, `POWER_SPEF` and `POWER_OUT` stand for the
first four options, and `POWER_SCOPE` gives the scope that `read_vcd` reads
(`TOP/cimbalom_tb/dut`). A run takes about 16 minutes on three threads: 8 for the
gate-level build, 2 for the simulation and 6 for the two power sessions.

The self-test must see the check fail on a missing netlist, on an idle figure
taken from the load window, and on activity read under the wrong scope. With
`POWER_SELFTEST_OPEN_GATES=1` it also holds the six root clock gates open in
the netlist, which must break the limit. That case simulates again and takes
about 15 minutes more.

## Outputs

| file | contents |
| --- | --- |
| `summary.txt` | figures, ratio, breakdown and the verdict |
| `times.txt` | run time of each step |
| `sta/WINDOW.power.rpt` | OpenROAD's power groups |
| `sta/WINDOW.instances.rpt` | power of each instance |
| `sta/WINDOW.annotation.rpt` | annotated and unannotated pins |
| `gate/workload.log` | gate-level bench log with its marks |

## Limits

- Before clock tree synthesis the clock nets are ideal and driven by the
  ports, so neither window includes the power of the clock tree. The tree's
  trunk runs in idle, so the ratio will rise on the routed netlist.
- The SRAM models of the project invert the read data in every cycle without
  a read, to catch a design that uses stale data. In idle that toggles every
  read-data net at the clock rate, which the macros do not do, so we hold the
  data. `--sram-invert` gives the pessimistic figure.
- The simulation is two-state and has no delays, so glitches are not counted.
- The marks are whole nanoseconds, so each window can be up to 1 ns off.
