=======================================
Run r37: ``dlf_top``'s DRC Run Again
=======================================

``signoff run signoff/dlf_top.toml --only drc -j 7 --out
build/signoff/drc_rerun`` in run r36's clone (commit f60cbd9), on the
same GDS and netlist, started at 20:10 on 28 December after r36's DRC had
timed out. Its KLayout run began at 20:22. The release landed before it
ended, so this run has no result in the repository, and ``dlf_top`` of
release 1.6's forecasting netlist is not signed off.
