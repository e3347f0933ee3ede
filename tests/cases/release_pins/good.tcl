# the pins of good.def
place_pin -pin_name {frm_last} -layer Metal3 -location {0.360 41.680} -pin_size {0.720 0.200}
place_pin -pin_name {mod_valid} -layer Metal3 -location {99.640 40.000} -pin_size {0.720 0.200}
