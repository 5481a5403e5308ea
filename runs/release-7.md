# Release run 7: release 2.1 attempt (480973a), stopped

`make release RELEASE_JOBS=6` from a fresh clone of 480973a into an empty
build folder with an empty HOME, started 18:24. About 15 minutes in, the
disk of the build machine filled with the build folders of earlier runs.
Targets running at that moment could not write their files: `equiv-retimed`
stopped on `mkdir: cannot create directory 'build/equiv/ifm_predict': No
space left on device`, and `dac-mutants` was cut short. The run was stopped
after 40 minutes, the old build folders were removed, and no figure of it
is used.

One failure was real and not caused by the disk:

```
mutant 14 (dispatch while the last header is still being checked): text not found once in dispatcher.sv
14 of 15 mutants caught
make[1]: *** [mk/dispatch.mk:44: dispatch-mutants] Error 1
```

f10cd01 rewrote the dispatcher's `can_dispatch` to read `handoff_busy_q`,
and the mutant list still searched for the old text. `make test` does not
run the dispatcher mutants, so it was first seen here. f9b4e0f plants the
same fault (a dispatch while the job or order register is still full) in
the new line, and `make dispatch-mutants` catches all 15 mutants again.
`make equiv-retimed` and `make dac-mutants` were rerun on f9b4e0f in a
separate build folder and pass. The release was then started again from
f9b4e0f (*Release run 8*).

`rate-runs` gave the four listed 15,000-shot misses (86.6 to 87.7 M shots/s)
and every other target that finished before the stop passed. The four
seeds were left to run beside *Release run 8* for an early look at the same
netlist. Seed 4 finished and gave every clock of seed 4 of *Release run 8*
to the last digit (sys_clk 126.44, loop_clk 102.77 MHz), and seeds 1 to 3
were stopped while routing to free the processors.
