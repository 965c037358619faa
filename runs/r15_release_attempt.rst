R15 First release run from a clean checkout
===========================================

``make signoff THREADS=8`` ran from a clean clone of commit ``74b8a2c`` with
an empty build folder (58 min 19 s). Its synthesized netlist and final DEF
are byte for byte those of run R14, and so are its timing, power, IR, DRC
and LVS figures. The ``--release`` run was not started, because the plain
run already failed.

The run's last line was::

   SIGNOFF FAIL maringa_ceq (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check read 83.3% (25 of 30) against 85%, and 75% (15 of 20) in
control logic. The draw of 30 mutants over all modules differed from R14's
in one place: R14 drew the solver's ``heads_ready`` inverted as its 32nd
mutant and a caught mutant of the configuration copy as its 33rd, while R15
drew a constant of ``state == S_DRAIN`` in the solver's gain clear as its
32nd (the gain is then cleared in ``S_DIAG``)::

   survivor 32 (all): rtl/ceq_solver.sv:755: bit 1 of a constant inverted in 'state == S_DRAIN', in the logic of u_solver.gain_i

The gain terms enter only in the channel phase, which follows both
``S_DIAG`` and ``S_DRAIN`` in every solve, and the gain is read only at the
load after that phase. By this reasoning (not proved) the mutant changes no
output, and sign-off's proof did not settle it within its limit. With the same RTL and bench, the mutant
score therefore sits one survivor either side of the bar. The other four
survivors are R14's. The project's own scripts after the sign-off command
all passed.
