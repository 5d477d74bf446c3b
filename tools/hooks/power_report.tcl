# The tool starts with an empty package path, so the power report finds tcllib where tclsh does.
foreach dir [exec tclsh << {puts $auto_path}] {
  lappend auto_path $dir
}
source scripts/power_report.tcl
