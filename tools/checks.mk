# four-state simulation of the project's own testbenches
# fourstate_sim(top, sources, cell libraries, plusargs)
fourstate_sim = poppy sim --top $(1) --timescale 1ns/1ps $(addprefix -v ,$(3)) $(2) $(4)

# Netlists run on the cells' function alone, without their specify blocks.
fourstate_gate_sim = poppy sim --top $(1) --timescale 1ns/1ps -nospecify $(addprefix -v ,$(3)) $(2) $(4)

# the equivalence checker's verdicts on a difference and on no answer
EQUIV_DIFFERENT := 'Verdict: NOT-EQUIVALENT (exit 1)'
EQUIV_OPEN := 'Verdict: INCONCLUSIVE (exit 2)'
