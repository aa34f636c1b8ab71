# bench run with the activity monitor bound into the design
# activity_sim(top, sources, cell libraries, plusargs, threads)
activity_sim = poppy sim --top $(1) --timescale 1ns/1ps --threads $(5) --build-threads $(5) \
    $(addprefix -v ,$(3)) $(2) $(4)
