# Layout times the functional mode with scan_en free, so that the shift paths get hold repair too
set scan_en_free 1
source constraints/sas_link.func.sdc
