# BUMP GRID
# Die coordinates of the south-west site. The offset puts the four middle-east sites over
# PD_CC and keeps five columns of whole pads on the die.
set bump_pitch 48.0
set bump_size 16.0
set bump_origin {29.0 36.21}

# BUMP MAP
# Rows from south to north, sites from west to east.
set bump_nets {
  {VSS VDD VDD_CC VDD_CC VDD}
  {VDD VSS VDD_CC VDD_CC VSS}
}
