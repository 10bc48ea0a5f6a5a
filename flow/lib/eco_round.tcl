# The routed ECO's round: the stage it starts from (ECO_IN), the prefix of its extraction, hold
# lists and reports (ECO_TAG), and the stage it saves (ECO_OUT). A level with one round goes from
# 6_2_route to 6_final under 6_3; a level with two saves the first round as 6_3_eco and the second,
# under 6_4, times the first round's routing from its own extraction (Makefile, ECO_ROUNDS).
foreach {variable name default} {eco_in ECO_IN 6_2_route eco_tag ECO_TAG 6_3 eco_out ECO_OUT 6_final} {
  set $variable [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
