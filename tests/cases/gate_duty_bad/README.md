# gate_duty_bad

`window.tsv` is the first 1,200 bytes of the event-window activity table that
`scripts/window_power.py` wrote for release 1.3's final netlist (run r47), as
if the run had stopped while writing it: 48 full lines and a net name cut off
in the next. `window.json` is that run's window, unchanged.

The script reads the window and the activity before the database, so it must
fail here with any `--odb` and `--kinds`:

    python3 scripts/gate_duty.py --work tests/cases/gate_duty_bad \
        --odb build/flow/final.odb --kinds kinds.tsv

It prints `gate_duty: tests/cases/gate_duty_bad/window.tsv does not end with a
full line, so it is cut short` and exits with 1.
