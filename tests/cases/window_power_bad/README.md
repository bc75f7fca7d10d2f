# window_power_bad

`whole.log` is the output of the workload run that `scripts/window_power.py`
makes on release 1.3's final netlist (run r47), with its two lines on the
candidate words taken out, as if no candidate valid had been seen. The bench
still passed and the first stub word was seen, so only the window's end is
missing.

The script must fail on it before any other input is read:

    work=$(mktemp -d) && cp tests/cases/window_power_bad/whole.log $work/
    python3 scripts/window_power.py --work $work --from tables

It prints `window_power: .../whole.log: no candidate word seen` and exits
with 1. `make window_power` runs this first and stops if the script passes.
