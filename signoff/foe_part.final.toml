# Final revision

# The bin-exclusion mask reads every bit of cfg_wdata, so no input is left unread
