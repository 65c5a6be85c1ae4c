=======================================================
Mutants: the RTL as read for synthesis failed the bench
=======================================================

Run: ``signoff run signoff/garut_ecc.toml --only mutants -j 8`` on commit c98d888.

The mutant check first runs every bench run with no mutant on the RTL as the synthesis front
end reads it. All twelve runs failed there, while the same runs passed in the simulator on the
RTL itself::

    ERROR mutants      0 of 1 items passed, 210 s
            error run: with no mutant on, run test=workload of garut_ecc_tb does not pass on the
            RTL as Yosys reads it: BENCH FAIL test workload cycle 1369: egress frame 0 (case
            frame 0) row 0: tuser 22 tdata 7230aa35..., expected tuser 02 tdata 7230aa35...

Only tuser bit 5 (frame failed) was wrong, so the final check of the outer decode failed.

Diagnosis. Each module in turn was replaced by the front end's flattened netlist of it and the
workload run repeated. The merge, scheduler, ingress and egress passed; the partition failed,
and within it the min-sum slice. A waveform comparison of the slice's signals found the first
difference in the new check-state bank, written from equal merged beats::

    new_state[CHECKS_PER_BEAT*merged_group +: CHECKS_PER_BEAT] <= merged_data;

The bank is a packed array of 12-bit structs, and the variable base of the part-select was read
differently by the simulator and by the front end. The same form selected the partial beat
from the accumulators.

Fix (commit 554334c). Both selects now loop over the four groups with constant bases. With the
fix, the front end's netlist of the slice and of the whole partition passes the workload run,
and the rerun of the mutant check passed (see the table).

=========================  ===============  ===============
Figure                     before           after
=========================  ===============  ===============
runs passing, no mutant    0 of 12          12 of 12
mutants caught, all        not judged       27 of 30 (90%)
mutants caught, control    not judged       16 of 20 (80%)
=========================  ===============  ===============

Not checked: whether other variable part-selects on arrays of structs exist elsewhere in the RTL
(a search found none on struct arrays; the remaining ones are on plain vectors).
