# ----------------------------------------------------------------------------
# setup_prices.tcl  laypnr settings for setup repair's area price
# ----------------------------------------------------------------------------

# The placed repair took the cursor loop's 300 ps miss for out of reach and
# stopped early at the stock price. These settings stay in the database for
# every later stage.
set_opt_config -area_per_period $setup_area_per_period -close_reachable 1
