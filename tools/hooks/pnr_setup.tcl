if {[info exists ::env(PNR_CHECKS)] && $::env(PNR_CHECKS) ne ""} {
  set allow {}
  if {[info exists ::env(PNR_ALLOW)]} {
    set allow $::env(PNR_ALLOW)
  }
  check_run -allow $allow $::env(PNR_CHECKS)
}
