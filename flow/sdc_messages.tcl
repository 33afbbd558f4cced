# ==============================================================================
# sdc_messages.tcl : timer messages compared between sessions
# ==============================================================================

# Warnings and errors of read_sdc, without their file and line, which differ
# between the mode's SDC and the file written from it
proc read_sdc_messages {text} {
  set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  return [lmap message $messages {regsub {\S+ line \d+, } $message {}}]
}

proc check_setup_warnings {text} {
  return [lsearch -all -inline -glob [split $text "\n"] Warning*]
}
