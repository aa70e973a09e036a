# Floorplan, power grid, scan and placement stages
