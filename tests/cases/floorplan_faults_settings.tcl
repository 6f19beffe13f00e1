source flow/settings.tcl
set core_utilization 0.60
set signal_layers Metal1-TopMetal2
