# supply pins of the cells that placement and scan stitching added
global_connect
