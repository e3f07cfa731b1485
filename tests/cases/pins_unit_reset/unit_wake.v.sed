# ============================================================================
# unit_wake.v.sed : the configuration gate left shut through reset
# ============================================================================

s/\.enable      (config_active | reset_hold),/.enable      (config_active),/
