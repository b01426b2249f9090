# Wire estimates of the layout tool, sourced by the layout scripts after the kit's wire values

# Estimates before routing foretell the extraction from the kit's rules, from
# which the flow's and sign-off's parasitics come. On the kit's layer values
# alone, the clk tree at the clock-tree stage was estimated 28 ps later at the
# slow corner and 16 ps at the fast corner than it came out routed, and the
# cfg_clk tree 7 and 4 ps, so the cfg_clk root delay and the hold repair were
# set on a tree that routing changed. With the rules both trees are estimated
# within 4 ps of the routed ones.
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
