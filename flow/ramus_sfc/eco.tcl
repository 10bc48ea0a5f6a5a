# ECO scripts, applied in order to the routed database
set eco_scripts {}
