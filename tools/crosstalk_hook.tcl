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

# Final repair under the coupling model (release 1.3). Setup and hold are repaired in the state
# "coupled" above on extracted wires, and the layout tool routes and extracts again after each
# round and undoes rounds that lose. Its rounds under the model size up slow drivers and cut
# long wires and the nets that neighbours throw; where the level has the blanket cures off,
# they stay off (cures_off 1). Timing is left in the plain state, with the cures as they were.
# Area per period is the repair's price of area for one per cent of the period, kept in the
# database; it goes back to the tool's default afterwards.
proc crosstalk_repair {rules setup_margin hold_margin cures_off {area_per_period 1.2} {rounds 3}} {
  crosstalk_coupled $cures_off
  repair_price $area_per_period
  repair_routed_timing -rounds $rounds -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -skip_layers
  repair_price 1.2
}

# price of area for one per cent of the period in the repairs that follow (default 1.2)
proc repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# the coupled state, with the blanket cures as the level has them
proc crosstalk_coupled {cures_off} {
  crosstalk_timing coupled
  if {$cures_off} {
    set_signoff_parts -noise_cures 0
  }
}

# back to plain timing after a repair, with the blanket cures as the level has them
proc crosstalk_plain {cures_off} {
  crosstalk_timing plain
  if {$cures_off} {
    set_signoff_parts -noise_cures 0
  }
}
