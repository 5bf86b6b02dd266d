# Price of period against cell area in laypnr's setup repair (set_opt_config -area_per_period:
# percent of area that 1 % of the period is worth). The flow names only the price.
proc set_repair_price {percent} {
  set_opt_config -area_per_period $percent
}
