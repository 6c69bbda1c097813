# Mutant unit synthesis for its equivalence check

# Arguments: output folder, top module, then the sources
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

read_liberty {*}$env(LIBERTY)

# Keep every register and its polarity, so that the check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
