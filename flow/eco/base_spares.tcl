read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] spares.tcl]
utl::info FLW 936 "[spare_record [ord::get_db_block] $::env(ECO_BASE_SPARES)] spare cells in the base"
