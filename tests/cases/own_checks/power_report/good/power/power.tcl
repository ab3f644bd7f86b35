set ::so::libs [list "tests/cases/own_checks/power_report/good/power/macro0.lib"]
set ::so::annotate "tests/cases/own_checks/power_report/good/activity/activity.tcl"
