# Extraction for the ECO of sic

read_db $::env(ECO_EXTRACT_DB)
set_thread_count $::env(THREADS)

# Set the cut resistances as sign-off does
set tech [ord::get_db_tech]
foreach {name ohms} $::env(ECO_VIA_RESISTANCE) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name for the via resistance"
    }
    $layer setResistance $ohms
}

# Extract at the nominal corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
