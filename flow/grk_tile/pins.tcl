# Pin sides of the tile: records from the west, results to the east, the rest from the south
set_io_pin_constraint -pin_names {rec_*} -region left:*
set_io_pin_constraint -pin_names {res_*} -region right:*
set_io_pin_constraint -pin_names {spot_* rst_n scan_*} -region bottom:*
