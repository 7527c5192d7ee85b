# Functional mode of the 1.25 GHz grade: the core clock at 0.8 ns. Uncertainty, derates, port budgets in
# ns and the ring bridge's bounds are those of the 1.0 GHz releases, whose file this one reads.

set clk_period_ps 800
source [file join [file dirname [info script]] func.sdc]
