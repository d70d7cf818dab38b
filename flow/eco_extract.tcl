read_db $::env(EXTRACT_ODB)

# The flow's RC script writes its own via resistances into the database, and
# the extraction reads them from there. The technology LEF's values are put
# back first, so that the corners match sign-off's extraction.
set lef [open $::env(ECO_PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\w+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "eco: $layer $ohms ohm a cut"
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
