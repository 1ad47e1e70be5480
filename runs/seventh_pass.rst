Seventh pass: port registers at the clock tree stage, and release 1.0
=====================================================================

This pass moves the top's port register balance from the ECO to the clock tree stage, aligns the ECO's
measure of a register's clock arrival with sign-off's, runs the checks of ``make signoff`` side by side,
and makes the release run. Figures below name their run; the tool's own lines are quoted from the runs'
logs. (Written as the runs end.)
