# Timing states of the crosstalk analysis. Both states of the coupling model keep the aim of
# sign-off with coupling as sign-off finds it (-coupling 2) and leave its fitted terms out, so
# quiet and coupled differ in the crosstalk terms alone.
proc crosstalk_timing {state} {
  switch $state {
    plain {
      set_signoff_parts -reset
      set_signoff_aim -off
    }
    quiet {
      set_signoff_aim -coupling 2
      set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
    }
    coupled {
      set_signoff_aim -coupling 2
      set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
    }
    default {
      error "unknown crosstalk state $state"
    }
  }
}

# wire and coupled capacitance over the design in fF, as the timer holds them
proc crosstalk_couplings {} {
  with_output_to_variable report { report_net_couplings }
  if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $report -> wire coupled]} {
    error "no coupling sums in: $report"
  }
  list $wire $coupled
}
