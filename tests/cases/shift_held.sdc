# ==========================================================================
# shift_held.sdc  Bad input of check_scan_en: the shift constraints with
# scan_en held at 1 by case analysis, so that no path starts at scan_en
# ==========================================================================
source constraints/shift.sdc

# scan_en held for the whole mode, which leaves its paths untimed
set_case_analysis 1 [get_ports scan_en]
