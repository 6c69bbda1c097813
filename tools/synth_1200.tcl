# Derivative synthesis

# Let the SDC source the shared constraint files
# The derivative's SDC sits in a folder of its own below constraints/ and sources the clock, port and
# budget files one folder up, which the synthesis script's read_sdc would refuse to read.
rename read_sdc read_sdc_own_folder
proc read_sdc {args} {
  set sdc_file [lindex $args end]
  read_sdc_own_folder -read_dir [file dirname [file dirname $sdc_file]] {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
