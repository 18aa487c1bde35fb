# Global placement hook

# Stitch the scan chains by the first placement
source flow/scan_stitch.tcl
