# Constraints for the layout stages: the functional mode with scan_en left
# free, so that hold repair also covers the shift paths between scan flops
set scan_enable_free 1
source [file join [file dirname [info script]] ite_func.sdc]
