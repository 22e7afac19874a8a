# the shift mode without the reset bypass held on
/set_case_analysis 1 \[get_ports test_mode\]/d
