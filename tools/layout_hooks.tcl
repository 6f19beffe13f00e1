# laypnr's tree builder spends skew on timing unless a bound is given.
dict set tool_options clock_tree_synthesis [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
