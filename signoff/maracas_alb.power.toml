# Bump feed points of the top's supply nets, as written by flow/maracas_alb/pdn.tcl
# (make pdn-maracas_alb, build/maracas_alb/layout/power_sources.toml). Generated: copy it
# again after a change of the die or the bump array.
[power]
sources.VDD = [["M9", 22.600, 19.000], ["M9", 22.600, 25.000], ["M9", 22.600, 31.000], ["M9", 22.600, 119.000], ["M9", 22.600, 125.000], ["M9", 22.600, 131.000], ["M9", 72.600, 69.000], ["M9", 72.600, 75.000], ["M9", 72.600, 81.000], ["M9", 72.600, 169.000], ["M9", 72.600, 175.000], ["M9", 72.600, 181.000], ["M9", 122.600, 19.000], ["M9", 122.600, 25.000], ["M9", 122.600, 31.000], ["M9", 122.600, 119.000], ["M9", 122.600, 125.000], ["M9", 122.600, 131.000], ["M9", 172.600, 69.000], ["M9", 172.600, 75.000], ["M9", 172.600, 81.000], ["M9", 172.600, 169.000], ["M9", 172.600, 175.000], ["M9", 172.600, 181.000], ["M9", 222.600, 19.000], ["M9", 222.600, 25.000], ["M9", 222.600, 31.000], ["M9", 222.600, 119.000], ["M9", 222.600, 125.000], ["M9", 222.600, 131.000], ["M9", 272.600, 69.000], ["M9", 272.600, 75.000], ["M9", 272.600, 81.000], ["M9", 272.600, 169.000], ["M9", 272.600, 175.000], ["M9", 272.600, 181.000], ["M9", 322.600, 19.000], ["M9", 322.600, 25.000], ["M9", 322.600, 31.000], ["M9", 322.600, 119.000], ["M9", 322.600, 125.000], ["M9", 322.600, 131.000], ["M9", 372.600, 69.000], ["M9", 372.600, 75.000], ["M9", 372.600, 81.000], ["M9", 372.600, 169.000], ["M9", 372.600, 175.000], ["M9", 372.600, 181.000], ["M9", 422.600, 19.000], ["M9", 422.600, 25.000], ["M9", 422.600, 31.000], ["M9", 422.600, 119.000], ["M9", 422.600, 125.000], ["M9", 422.600, 131.000]]
sources.VSS = [["M9", 27.400, 69.000], ["M9", 27.400, 75.000], ["M9", 27.400, 81.000], ["M9", 27.400, 169.000], ["M9", 27.400, 175.000], ["M9", 27.400, 181.000], ["M9", 77.400, 19.000], ["M9", 77.400, 25.000], ["M9", 77.400, 31.000], ["M9", 77.400, 119.000], ["M9", 77.400, 125.000], ["M9", 77.400, 131.000], ["M9", 127.400, 69.000], ["M9", 127.400, 75.000], ["M9", 127.400, 81.000], ["M9", 127.400, 169.000], ["M9", 127.400, 175.000], ["M9", 127.400, 181.000], ["M9", 177.400, 19.000], ["M9", 177.400, 25.000], ["M9", 177.400, 31.000], ["M9", 177.400, 119.000], ["M9", 177.400, 125.000], ["M9", 177.400, 131.000], ["M9", 227.400, 69.000], ["M9", 227.400, 75.000], ["M9", 227.400, 81.000], ["M9", 227.400, 169.000], ["M9", 227.400, 175.000], ["M9", 227.400, 181.000], ["M9", 277.400, 19.000], ["M9", 277.400, 25.000], ["M9", 277.400, 31.000], ["M9", 277.400, 119.000], ["M9", 277.400, 125.000], ["M9", 277.400, 131.000], ["M9", 327.400, 69.000], ["M9", 327.400, 75.000], ["M9", 327.400, 81.000], ["M9", 327.400, 169.000], ["M9", 327.400, 175.000], ["M9", 327.400, 181.000], ["M9", 377.400, 19.000], ["M9", 377.400, 25.000], ["M9", 377.400, 31.000], ["M9", 377.400, 119.000], ["M9", 377.400, 125.000], ["M9", 377.400, 131.000], ["M9", 427.400, 69.000], ["M9", 427.400, 75.000], ["M9", 427.400, 81.000], ["M9", 427.400, 169.000], ["M9", 427.400, 175.000], ["M9", 427.400, 181.000]]
