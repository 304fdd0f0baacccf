# Global placement preparation

source $::env(VIQ_FLOW)/padding.tcl
source $::env(VIQ_FLOW)/matrix_place.tcl
