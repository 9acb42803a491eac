# Registers at the strip's edges, fixed ahead of global placement

# Repair may size a fixed register up in place, and a wider register would
# overlap its neighbour. Each register therefore takes the width of the
# widest cell of its family, such as sg13g2_sdfrbpq_2 for sg13g2_sdfrbpq_1.
proc widest_variant {master} {
  set family [regsub {_[0-9]+$} [$master getName] ""]
  set width [$master getWidth]
  foreach other [[$master getLib] getMasters] {
    if {[regexp "^${family}_\\d+\$" [$other getName]]} {
      set width [expr {max($width, [$other getWidth])}]
    }
  }
  return $width
}

set script_dir [file dirname [info script]]
source $script_dir/pin_registers.tcl
source $script_dir/lane_registers.tcl
