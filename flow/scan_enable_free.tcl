# Scan enable as a signal

# The function mode holds scan_en at 0, which keeps its net out of port buffering and repair.
# Free it in the steps that build its buffer tree, so that the tree is sized for shift.
unset_case_analysis [get_ports scan_en]
