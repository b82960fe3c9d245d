# Base revision

# The base revision has no writable register in the partition, so its write
# data is read only by the final revision's bin-exclusion mask
[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "cfg_wdata loads only the final revision's bin-exclusion mask; the base revision's partition registers are read-only"
