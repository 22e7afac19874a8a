# the reset bounds without the clear-to-output arcs
/sta_preset_clear_arcs_enabled/d
