# Router settings

# Keep the session's effort at the default for repeatable runs
set_effort normal

# Bound the skew that the tree builder may spend on timing
set tool_cts_args [list -max_skew $cts_max_skew]
