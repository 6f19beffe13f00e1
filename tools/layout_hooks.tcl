# laypnr's tree builder spends skew on timing unless a bound is given.
dict set tool_options clock_tree_synthesis [list -max_skew $cts_max_skew -max_slew $cts_max_slew]

# laypnr's repair_design leaves the nets of ports under case analysis (scan_en,
# scan_mode) unbuffered unless told, so every repair takes them in.
dict set tool_options repair_design -case_ports
