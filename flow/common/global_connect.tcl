# Supply connections

# Join cells added since the power grid to the supplies
global_connect
