# Bumps on a 50 um grid over the planned 404 x 202 um die, VDD and VSS
# alternating, fed on M9. The top's power grid stage writes the same grid with
# each point moved onto the nearest M9 strap of its net, and that file replaces
# this one once the top's layout exists.
[power.sources]
VDD = [
  ["M9", 25.0, 25.0], ["M9", 125.0, 25.0], ["M9", 225.0, 25.0], ["M9", 325.0, 25.0],
  ["M9", 75.0, 75.0], ["M9", 175.0, 75.0], ["M9", 275.0, 75.0], ["M9", 375.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 125.0, 125.0], ["M9", 225.0, 125.0], ["M9", 325.0, 125.0],
  ["M9", 75.0, 175.0], ["M9", 175.0, 175.0], ["M9", 275.0, 175.0], ["M9", 375.0, 175.0],
]
VSS = [
  ["M9", 75.0, 25.0], ["M9", 175.0, 25.0], ["M9", 275.0, 25.0], ["M9", 375.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 125.0, 75.0], ["M9", 225.0, 75.0], ["M9", 325.0, 75.0],
  ["M9", 75.0, 125.0], ["M9", 175.0, 125.0], ["M9", 275.0, 125.0], ["M9", 375.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 125.0, 175.0], ["M9", 225.0, 175.0], ["M9", 325.0, 175.0],
]
