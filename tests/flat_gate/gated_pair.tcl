# Gated pair settings

set hardened_blocks {}
set macros {}
