# Feedline row functional mode with slices of the 1.25 GHz grade: the core clock at 0.8 ns, all else as at
# 1.0 GHz
set clk_period_ps 800
source [file join [file dirname [info script]] feedline_row_func.sdc]
