# The tree builder spends skew on setup slack unless a bound is given, so the
# tile's tree is held to its share of the block's skew
lappend clock_tree_options -max_skew $clock_max_skew
