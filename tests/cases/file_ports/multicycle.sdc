# Functional constraints with a multicycle path into the accumulator file

source [file join [file dirname [info script]] ../../../constraints/func.sdc]

# Give the write port into the entries two cycles, which the file's ports must never have
set_multicycle_path 2 -setup -to [get_cells u_accumulator_file.gen_entry*]
set_multicycle_path 1 -hold -to [get_cells u_accumulator_file.gen_entry*]
