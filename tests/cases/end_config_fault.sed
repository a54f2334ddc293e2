# The limit half follows the live CONFIG.type
s/^    \.limit_type   (tag\[5\]\[16\]),$/    .limit_type   (cfg_type),/
