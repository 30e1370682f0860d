source $::env(REPAIR_SETTINGS)
