# ===========================================================================
# extract_signoff.tcl : a layout's parasitics as sign-off extracts them
# ===========================================================================
#
# Run in OpenROAD with EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_RULES and
# EXTRACT_SPEF. The same extractor, rules and cut resistances as sign-off's
# extraction step; on run r41's partition the file equals sign-off's byte
# for byte but for its date. The layout flow's own extraction ignores the
# cut resistances that it is given (its views' SPEF came out the same with
# and without them) and reads the top's mean clock arrival at SS 8 ps
# earlier than sign-off's, so the hand-off views time the top with this one.

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "EXTRACT ERROR: $name is not set"
    exit 2
  }
}
if {[catch {
  foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
  read_def $::env(EXTRACT_DEF)
  # Sign-off's cut resistances, in ohms a cut
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "EXTRACT ERROR: $message"
  exit 2
}
