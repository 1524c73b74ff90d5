# Bump feed points of the top's supply nets, written by flow/maracas_alb/pdn.tcl
# (make pdn-maracas_alb, layout/power_sources.toml of the build). Generated: copy it
# again after a change of the die, the bump array or the M9 straps.
[power]
sources.VDD = [["M9", 29.690, 17.800], ["M9", 29.690, 19.400], ["M9", 29.690, 21.000], ["M9", 29.690, 22.600], ["M9", 29.690, 24.200], ["M9", 29.690, 25.800], ["M9", 29.690, 27.400], ["M9", 29.690, 29.000], ["M9", 29.690, 30.600], ["M9", 29.690, 32.200], ["M9", 23.440, 17.800], ["M9", 23.440, 19.400], ["M9", 23.440, 21.000], ["M9", 23.440, 22.600], ["M9", 23.440, 24.200], ["M9", 23.440, 25.800], ["M9", 23.440, 27.400], ["M9", 23.440, 29.000], ["M9", 23.440, 30.600], ["M9", 23.440, 32.200], ["M9", 29.690, 117.800], ["M9", 29.690, 119.400], ["M9", 29.690, 121.000], ["M9", 29.690, 122.600], ["M9", 29.690, 124.200], ["M9", 29.690, 125.800], ["M9", 29.690, 127.400], ["M9", 29.690, 129.000], ["M9", 29.690, 130.600], ["M9", 29.690, 132.200], ["M9", 23.440, 117.800], ["M9", 23.440, 119.400], ["M9", 23.440, 121.000], ["M9", 23.440, 122.600], ["M9", 23.440, 124.200], ["M9", 23.440, 125.800], ["M9", 23.440, 127.400], ["M9", 23.440, 129.000], ["M9", 23.440, 130.600], ["M9", 23.440, 132.200], ["M9", 79.690, 67.800], ["M9", 79.690, 69.400], ["M9", 79.690, 71.000], ["M9", 79.690, 72.600], ["M9", 79.690, 74.200], ["M9", 79.690, 75.800], ["M9", 79.690, 77.400], ["M9", 79.690, 79.000], ["M9", 79.690, 80.600], ["M9", 79.690, 82.200], ["M9", 73.440, 67.800], ["M9", 73.440, 69.400], ["M9", 73.440, 71.000], ["M9", 73.440, 72.600], ["M9", 73.440, 74.200], ["M9", 73.440, 75.800], ["M9", 73.440, 77.400], ["M9", 73.440, 79.000], ["M9", 73.440, 80.600], ["M9", 73.440, 82.200], ["M9", 79.690, 167.800], ["M9", 79.690, 169.400], ["M9", 79.690, 171.000], ["M9", 79.690, 172.600], ["M9", 79.690, 174.200], ["M9", 79.690, 175.800], ["M9", 79.690, 177.400], ["M9", 79.690, 179.000], ["M9", 79.690, 180.600], ["M9", 79.690, 182.200], ["M9", 73.440, 167.800], ["M9", 73.440, 169.400], ["M9", 73.440, 171.000], ["M9", 73.440, 172.600], ["M9", 73.440, 174.200], ["M9", 73.440, 175.800], ["M9", 73.440, 177.400], ["M9", 73.440, 179.000], ["M9", 73.440, 180.600], ["M9", 73.440, 182.200], ["M9", 129.690, 17.800], ["M9", 129.690, 19.400], ["M9", 129.690, 21.000], ["M9", 129.690, 22.600], ["M9", 129.690, 24.200], ["M9", 129.690, 25.800], ["M9", 129.690, 27.400], ["M9", 129.690, 29.000], ["M9", 129.690, 30.600], ["M9", 129.690, 32.200], ["M9", 123.440, 17.800], ["M9", 123.440, 19.400], ["M9", 123.440, 21.000], ["M9", 123.440, 22.600], ["M9", 123.440, 24.200], ["M9", 123.440, 25.800], ["M9", 123.440, 27.400], ["M9", 123.440, 29.000], ["M9", 123.440, 30.600], ["M9", 123.440, 32.200], ["M9", 129.690, 117.800], ["M9", 129.690, 119.400], ["M9", 129.690, 121.000], ["M9", 129.690, 122.600], ["M9", 129.690, 124.200], ["M9", 129.690, 125.800], ["M9", 129.690, 127.400], ["M9", 129.690, 129.000], ["M9", 129.690, 130.600], ["M9", 129.690, 132.200], ["M9", 123.440, 117.800], ["M9", 123.440, 119.400], ["M9", 123.440, 121.000], ["M9", 123.440, 122.600], ["M9", 123.440, 124.200], ["M9", 123.440, 125.800], ["M9", 123.440, 127.400], ["M9", 123.440, 129.000], ["M9", 123.440, 130.600], ["M9", 123.440, 132.200], ["M9", 179.690, 67.800], ["M9", 179.690, 69.400], ["M9", 179.690, 71.000], ["M9", 179.690, 72.600], ["M9", 179.690, 74.200], ["M9", 179.690, 75.800], ["M9", 179.690, 77.400], ["M9", 179.690, 79.000], ["M9", 179.690, 80.600], ["M9", 179.690, 82.200], ["M9", 173.440, 67.800], ["M9", 173.440, 69.400], ["M9", 173.440, 71.000], ["M9", 173.440, 72.600], ["M9", 173.440, 74.200], ["M9", 173.440, 75.800], ["M9", 173.440, 77.400], ["M9", 173.440, 79.000], ["M9", 173.440, 80.600], ["M9", 173.440, 82.200], ["M9", 179.690, 167.800], ["M9", 179.690, 169.400], ["M9", 179.690, 171.000], ["M9", 179.690, 172.600], ["M9", 179.690, 174.200], ["M9", 179.690, 175.800], ["M9", 179.690, 177.400], ["M9", 179.690, 179.000], ["M9", 179.690, 180.600], ["M9", 179.690, 182.200], ["M9", 173.440, 167.800], ["M9", 173.440, 169.400], ["M9", 173.440, 171.000], ["M9", 173.440, 172.600], ["M9", 173.440, 174.200], ["M9", 173.440, 175.800], ["M9", 173.440, 177.400], ["M9", 173.440, 179.000], ["M9", 173.440, 180.600], ["M9", 173.440, 182.200], ["M9", 229.690, 17.800], ["M9", 229.690, 19.400], ["M9", 229.690, 21.000], ["M9", 229.690, 22.600], ["M9", 229.690, 24.200], ["M9", 229.690, 25.800], ["M9", 229.690, 27.400], ["M9", 229.690, 29.000], ["M9", 229.690, 30.600], ["M9", 229.690, 32.200], ["M9", 223.440, 17.800], ["M9", 223.440, 19.400], ["M9", 223.440, 21.000], ["M9", 223.440, 22.600], ["M9", 223.440, 24.200], ["M9", 223.440, 25.800], ["M9", 223.440, 27.400], ["M9", 223.440, 29.000], ["M9", 223.440, 30.600], ["M9", 223.440, 32.200], ["M9", 229.690, 117.800], ["M9", 229.690, 119.400], ["M9", 229.690, 121.000], ["M9", 229.690, 122.600], ["M9", 229.690, 124.200], ["M9", 229.690, 125.800], ["M9", 229.690, 127.400], ["M9", 229.690, 129.000], ["M9", 229.690, 130.600], ["M9", 229.690, 132.200], ["M9", 223.440, 117.800], ["M9", 223.440, 119.400], ["M9", 223.440, 121.000], ["M9", 223.440, 122.600], ["M9", 223.440, 124.200], ["M9", 223.440, 125.800], ["M9", 223.440, 127.400], ["M9", 223.440, 129.000], ["M9", 223.440, 130.600], ["M9", 223.440, 132.200], ["M9", 279.690, 67.800], ["M9", 279.690, 69.400], ["M9", 279.690, 71.000], ["M9", 279.690, 72.600], ["M9", 279.690, 74.200], ["M9", 279.690, 75.800], ["M9", 279.690, 77.400], ["M9", 279.690, 79.000], ["M9", 279.690, 80.600], ["M9", 279.690, 82.200], ["M9", 273.440, 67.800], ["M9", 273.440, 69.400], ["M9", 273.440, 71.000], ["M9", 273.440, 72.600], ["M9", 273.440, 74.200], ["M9", 273.440, 75.800], ["M9", 273.440, 77.400], ["M9", 273.440, 79.000], ["M9", 273.440, 80.600], ["M9", 273.440, 82.200], ["M9", 279.690, 167.800], ["M9", 279.690, 169.400], ["M9", 279.690, 171.000], ["M9", 279.690, 172.600], ["M9", 279.690, 174.200], ["M9", 279.690, 175.800], ["M9", 279.690, 177.400], ["M9", 279.690, 179.000], ["M9", 279.690, 180.600], ["M9", 279.690, 182.200], ["M9", 273.440, 167.800], ["M9", 273.440, 169.400], ["M9", 273.440, 171.000], ["M9", 273.440, 172.600], ["M9", 273.440, 174.200], ["M9", 273.440, 175.800], ["M9", 273.440, 177.400], ["M9", 273.440, 179.000], ["M9", 273.440, 180.600], ["M9", 273.440, 182.200], ["M9", 329.690, 17.800], ["M9", 329.690, 19.400], ["M9", 329.690, 21.000], ["M9", 329.690, 22.600], ["M9", 329.690, 24.200], ["M9", 329.690, 25.800], ["M9", 329.690, 27.400], ["M9", 329.690, 29.000], ["M9", 329.690, 30.600], ["M9", 329.690, 32.200], ["M9", 323.440, 17.800], ["M9", 323.440, 19.400], ["M9", 323.440, 21.000], ["M9", 323.440, 22.600], ["M9", 323.440, 24.200], ["M9", 323.440, 25.800], ["M9", 323.440, 27.400], ["M9", 323.440, 29.000], ["M9", 323.440, 30.600], ["M9", 323.440, 32.200], ["M9", 329.690, 117.800], ["M9", 329.690, 119.400], ["M9", 329.690, 121.000], ["M9", 329.690, 122.600], ["M9", 329.690, 124.200], ["M9", 329.690, 125.800], ["M9", 329.690, 127.400], ["M9", 329.690, 129.000], ["M9", 329.690, 130.600], ["M9", 329.690, 132.200], ["M9", 323.440, 117.800], ["M9", 323.440, 119.400], ["M9", 323.440, 121.000], ["M9", 323.440, 122.600], ["M9", 323.440, 124.200], ["M9", 323.440, 125.800], ["M9", 323.440, 127.400], ["M9", 323.440, 129.000], ["M9", 323.440, 130.600], ["M9", 323.440, 132.200], ["M9", 379.690, 67.800], ["M9", 379.690, 69.400], ["M9", 379.690, 71.000], ["M9", 379.690, 72.600], ["M9", 379.690, 74.200], ["M9", 379.690, 75.800], ["M9", 379.690, 77.400], ["M9", 379.690, 79.000], ["M9", 379.690, 80.600], ["M9", 379.690, 82.200], ["M9", 373.440, 67.800], ["M9", 373.440, 69.400], ["M9", 373.440, 71.000], ["M9", 373.440, 72.600], ["M9", 373.440, 74.200], ["M9", 373.440, 75.800], ["M9", 373.440, 77.400], ["M9", 373.440, 79.000], ["M9", 373.440, 80.600], ["M9", 373.440, 82.200], ["M9", 379.690, 167.800], ["M9", 379.690, 169.400], ["M9", 379.690, 171.000], ["M9", 379.690, 172.600], ["M9", 379.690, 174.200], ["M9", 379.690, 175.800], ["M9", 379.690, 177.400], ["M9", 379.690, 179.000], ["M9", 379.690, 180.600], ["M9", 379.690, 182.200], ["M9", 373.440, 167.800], ["M9", 373.440, 169.400], ["M9", 373.440, 171.000], ["M9", 373.440, 172.600], ["M9", 373.440, 174.200], ["M9", 373.440, 175.800], ["M9", 373.440, 177.400], ["M9", 373.440, 179.000], ["M9", 373.440, 180.600], ["M9", 373.440, 182.200], ["M9", 429.690, 17.800], ["M9", 429.690, 19.400], ["M9", 429.690, 21.000], ["M9", 429.690, 22.600], ["M9", 429.690, 24.200], ["M9", 429.690, 25.800], ["M9", 429.690, 27.400], ["M9", 429.690, 29.000], ["M9", 429.690, 30.600], ["M9", 429.690, 32.200], ["M9", 423.440, 17.800], ["M9", 423.440, 19.400], ["M9", 423.440, 21.000], ["M9", 423.440, 22.600], ["M9", 423.440, 24.200], ["M9", 423.440, 25.800], ["M9", 423.440, 27.400], ["M9", 423.440, 29.000], ["M9", 423.440, 30.600], ["M9", 423.440, 32.200], ["M9", 429.690, 117.800], ["M9", 429.690, 119.400], ["M9", 429.690, 121.000], ["M9", 429.690, 122.600], ["M9", 429.690, 124.200], ["M9", 429.690, 125.800], ["M9", 429.690, 127.400], ["M9", 429.690, 129.000], ["M9", 429.690, 130.600], ["M9", 429.690, 132.200], ["M9", 423.440, 117.800], ["M9", 423.440, 119.400], ["M9", 423.440, 121.000], ["M9", 423.440, 122.600], ["M9", 423.440, 124.200], ["M9", 423.440, 125.800], ["M9", 423.440, 127.400], ["M9", 423.440, 129.000], ["M9", 423.440, 130.600], ["M9", 423.440, 132.200], ["M9", 479.690, 67.800], ["M9", 479.690, 69.400], ["M9", 479.690, 71.000], ["M9", 479.690, 72.600], ["M9", 479.690, 74.200], ["M9", 479.690, 75.800], ["M9", 479.690, 77.400], ["M9", 479.690, 79.000], ["M9", 479.690, 80.600], ["M9", 479.690, 82.200], ["M9", 473.440, 67.800], ["M9", 473.440, 69.400], ["M9", 473.440, 71.000], ["M9", 473.440, 72.600], ["M9", 473.440, 74.200], ["M9", 473.440, 75.800], ["M9", 473.440, 77.400], ["M9", 473.440, 79.000], ["M9", 473.440, 80.600], ["M9", 473.440, 82.200], ["M9", 479.690, 167.800], ["M9", 479.690, 169.400], ["M9", 479.690, 171.000], ["M9", 479.690, 172.600], ["M9", 479.690, 174.200], ["M9", 479.690, 175.800], ["M9", 479.690, 177.400], ["M9", 479.690, 179.000], ["M9", 479.690, 180.600], ["M9", 479.690, 182.200], ["M9", 473.440, 167.800], ["M9", 473.440, 169.400], ["M9", 473.440, 171.000], ["M9", 473.440, 172.600], ["M9", 473.440, 174.200], ["M9", 473.440, 175.800], ["M9", 473.440, 177.400], ["M9", 473.440, 179.000], ["M9", 473.440, 180.600], ["M9", 473.440, 182.200]]
sources.VSS = [["M9", 26.560, 67.800], ["M9", 26.560, 69.400], ["M9", 26.560, 71.000], ["M9", 26.560, 72.600], ["M9", 26.560, 74.200], ["M9", 26.560, 75.800], ["M9", 26.560, 77.400], ["M9", 26.560, 79.000], ["M9", 26.560, 80.600], ["M9", 26.560, 82.200], ["M9", 20.310, 67.800], ["M9", 20.310, 69.400], ["M9", 20.310, 71.000], ["M9", 20.310, 72.600], ["M9", 20.310, 74.200], ["M9", 20.310, 75.800], ["M9", 20.310, 77.400], ["M9", 20.310, 79.000], ["M9", 20.310, 80.600], ["M9", 20.310, 82.200], ["M9", 26.560, 167.800], ["M9", 26.560, 169.400], ["M9", 26.560, 171.000], ["M9", 26.560, 172.600], ["M9", 26.560, 174.200], ["M9", 26.560, 175.800], ["M9", 26.560, 177.400], ["M9", 26.560, 179.000], ["M9", 26.560, 180.600], ["M9", 26.560, 182.200], ["M9", 20.310, 167.800], ["M9", 20.310, 169.400], ["M9", 20.310, 171.000], ["M9", 20.310, 172.600], ["M9", 20.310, 174.200], ["M9", 20.310, 175.800], ["M9", 20.310, 177.400], ["M9", 20.310, 179.000], ["M9", 20.310, 180.600], ["M9", 20.310, 182.200], ["M9", 76.560, 17.800], ["M9", 76.560, 19.400], ["M9", 76.560, 21.000], ["M9", 76.560, 22.600], ["M9", 76.560, 24.200], ["M9", 76.560, 25.800], ["M9", 76.560, 27.400], ["M9", 76.560, 29.000], ["M9", 76.560, 30.600], ["M9", 76.560, 32.200], ["M9", 70.310, 17.800], ["M9", 70.310, 19.400], ["M9", 70.310, 21.000], ["M9", 70.310, 22.600], ["M9", 70.310, 24.200], ["M9", 70.310, 25.800], ["M9", 70.310, 27.400], ["M9", 70.310, 29.000], ["M9", 70.310, 30.600], ["M9", 70.310, 32.200], ["M9", 76.560, 117.800], ["M9", 76.560, 119.400], ["M9", 76.560, 121.000], ["M9", 76.560, 122.600], ["M9", 76.560, 124.200], ["M9", 76.560, 125.800], ["M9", 76.560, 127.400], ["M9", 76.560, 129.000], ["M9", 76.560, 130.600], ["M9", 76.560, 132.200], ["M9", 70.310, 117.800], ["M9", 70.310, 119.400], ["M9", 70.310, 121.000], ["M9", 70.310, 122.600], ["M9", 70.310, 124.200], ["M9", 70.310, 125.800], ["M9", 70.310, 127.400], ["M9", 70.310, 129.000], ["M9", 70.310, 130.600], ["M9", 70.310, 132.200], ["M9", 126.560, 67.800], ["M9", 126.560, 69.400], ["M9", 126.560, 71.000], ["M9", 126.560, 72.600], ["M9", 126.560, 74.200], ["M9", 126.560, 75.800], ["M9", 126.560, 77.400], ["M9", 126.560, 79.000], ["M9", 126.560, 80.600], ["M9", 126.560, 82.200], ["M9", 120.310, 67.800], ["M9", 120.310, 69.400], ["M9", 120.310, 71.000], ["M9", 120.310, 72.600], ["M9", 120.310, 74.200], ["M9", 120.310, 75.800], ["M9", 120.310, 77.400], ["M9", 120.310, 79.000], ["M9", 120.310, 80.600], ["M9", 120.310, 82.200], ["M9", 126.560, 167.800], ["M9", 126.560, 169.400], ["M9", 126.560, 171.000], ["M9", 126.560, 172.600], ["M9", 126.560, 174.200], ["M9", 126.560, 175.800], ["M9", 126.560, 177.400], ["M9", 126.560, 179.000], ["M9", 126.560, 180.600], ["M9", 126.560, 182.200], ["M9", 120.310, 167.800], ["M9", 120.310, 169.400], ["M9", 120.310, 171.000], ["M9", 120.310, 172.600], ["M9", 120.310, 174.200], ["M9", 120.310, 175.800], ["M9", 120.310, 177.400], ["M9", 120.310, 179.000], ["M9", 120.310, 180.600], ["M9", 120.310, 182.200], ["M9", 176.560, 17.800], ["M9", 176.560, 19.400], ["M9", 176.560, 21.000], ["M9", 176.560, 22.600], ["M9", 176.560, 24.200], ["M9", 176.560, 25.800], ["M9", 176.560, 27.400], ["M9", 176.560, 29.000], ["M9", 176.560, 30.600], ["M9", 176.560, 32.200], ["M9", 170.310, 17.800], ["M9", 170.310, 19.400], ["M9", 170.310, 21.000], ["M9", 170.310, 22.600], ["M9", 170.310, 24.200], ["M9", 170.310, 25.800], ["M9", 170.310, 27.400], ["M9", 170.310, 29.000], ["M9", 170.310, 30.600], ["M9", 170.310, 32.200], ["M9", 176.560, 117.800], ["M9", 176.560, 119.400], ["M9", 176.560, 121.000], ["M9", 176.560, 122.600], ["M9", 176.560, 124.200], ["M9", 176.560, 125.800], ["M9", 176.560, 127.400], ["M9", 176.560, 129.000], ["M9", 176.560, 130.600], ["M9", 176.560, 132.200], ["M9", 170.310, 117.800], ["M9", 170.310, 119.400], ["M9", 170.310, 121.000], ["M9", 170.310, 122.600], ["M9", 170.310, 124.200], ["M9", 170.310, 125.800], ["M9", 170.310, 127.400], ["M9", 170.310, 129.000], ["M9", 170.310, 130.600], ["M9", 170.310, 132.200], ["M9", 226.560, 67.800], ["M9", 226.560, 69.400], ["M9", 226.560, 71.000], ["M9", 226.560, 72.600], ["M9", 226.560, 74.200], ["M9", 226.560, 75.800], ["M9", 226.560, 77.400], ["M9", 226.560, 79.000], ["M9", 226.560, 80.600], ["M9", 226.560, 82.200], ["M9", 220.310, 67.800], ["M9", 220.310, 69.400], ["M9", 220.310, 71.000], ["M9", 220.310, 72.600], ["M9", 220.310, 74.200], ["M9", 220.310, 75.800], ["M9", 220.310, 77.400], ["M9", 220.310, 79.000], ["M9", 220.310, 80.600], ["M9", 220.310, 82.200], ["M9", 226.560, 167.800], ["M9", 226.560, 169.400], ["M9", 226.560, 171.000], ["M9", 226.560, 172.600], ["M9", 226.560, 174.200], ["M9", 226.560, 175.800], ["M9", 226.560, 177.400], ["M9", 226.560, 179.000], ["M9", 226.560, 180.600], ["M9", 226.560, 182.200], ["M9", 220.310, 167.800], ["M9", 220.310, 169.400], ["M9", 220.310, 171.000], ["M9", 220.310, 172.600], ["M9", 220.310, 174.200], ["M9", 220.310, 175.800], ["M9", 220.310, 177.400], ["M9", 220.310, 179.000], ["M9", 220.310, 180.600], ["M9", 220.310, 182.200], ["M9", 276.560, 17.800], ["M9", 276.560, 19.400], ["M9", 276.560, 21.000], ["M9", 276.560, 22.600], ["M9", 276.560, 24.200], ["M9", 276.560, 25.800], ["M9", 276.560, 27.400], ["M9", 276.560, 29.000], ["M9", 276.560, 30.600], ["M9", 276.560, 32.200], ["M9", 270.310, 17.800], ["M9", 270.310, 19.400], ["M9", 270.310, 21.000], ["M9", 270.310, 22.600], ["M9", 270.310, 24.200], ["M9", 270.310, 25.800], ["M9", 270.310, 27.400], ["M9", 270.310, 29.000], ["M9", 270.310, 30.600], ["M9", 270.310, 32.200], ["M9", 276.560, 117.800], ["M9", 276.560, 119.400], ["M9", 276.560, 121.000], ["M9", 276.560, 122.600], ["M9", 276.560, 124.200], ["M9", 276.560, 125.800], ["M9", 276.560, 127.400], ["M9", 276.560, 129.000], ["M9", 276.560, 130.600], ["M9", 276.560, 132.200], ["M9", 270.310, 117.800], ["M9", 270.310, 119.400], ["M9", 270.310, 121.000], ["M9", 270.310, 122.600], ["M9", 270.310, 124.200], ["M9", 270.310, 125.800], ["M9", 270.310, 127.400], ["M9", 270.310, 129.000], ["M9", 270.310, 130.600], ["M9", 270.310, 132.200], ["M9", 326.560, 67.800], ["M9", 326.560, 69.400], ["M9", 326.560, 71.000], ["M9", 326.560, 72.600], ["M9", 326.560, 74.200], ["M9", 326.560, 75.800], ["M9", 326.560, 77.400], ["M9", 326.560, 79.000], ["M9", 326.560, 80.600], ["M9", 326.560, 82.200], ["M9", 320.310, 67.800], ["M9", 320.310, 69.400], ["M9", 320.310, 71.000], ["M9", 320.310, 72.600], ["M9", 320.310, 74.200], ["M9", 320.310, 75.800], ["M9", 320.310, 77.400], ["M9", 320.310, 79.000], ["M9", 320.310, 80.600], ["M9", 320.310, 82.200], ["M9", 326.560, 167.800], ["M9", 326.560, 169.400], ["M9", 326.560, 171.000], ["M9", 326.560, 172.600], ["M9", 326.560, 174.200], ["M9", 326.560, 175.800], ["M9", 326.560, 177.400], ["M9", 326.560, 179.000], ["M9", 326.560, 180.600], ["M9", 326.560, 182.200], ["M9", 320.310, 167.800], ["M9", 320.310, 169.400], ["M9", 320.310, 171.000], ["M9", 320.310, 172.600], ["M9", 320.310, 174.200], ["M9", 320.310, 175.800], ["M9", 320.310, 177.400], ["M9", 320.310, 179.000], ["M9", 320.310, 180.600], ["M9", 320.310, 182.200], ["M9", 376.560, 17.800], ["M9", 376.560, 19.400], ["M9", 376.560, 21.000], ["M9", 376.560, 22.600], ["M9", 376.560, 24.200], ["M9", 376.560, 25.800], ["M9", 376.560, 27.400], ["M9", 376.560, 29.000], ["M9", 376.560, 30.600], ["M9", 376.560, 32.200], ["M9", 370.310, 17.800], ["M9", 370.310, 19.400], ["M9", 370.310, 21.000], ["M9", 370.310, 22.600], ["M9", 370.310, 24.200], ["M9", 370.310, 25.800], ["M9", 370.310, 27.400], ["M9", 370.310, 29.000], ["M9", 370.310, 30.600], ["M9", 370.310, 32.200], ["M9", 376.560, 117.800], ["M9", 376.560, 119.400], ["M9", 376.560, 121.000], ["M9", 376.560, 122.600], ["M9", 376.560, 124.200], ["M9", 376.560, 125.800], ["M9", 376.560, 127.400], ["M9", 376.560, 129.000], ["M9", 376.560, 130.600], ["M9", 376.560, 132.200], ["M9", 370.310, 117.800], ["M9", 370.310, 119.400], ["M9", 370.310, 121.000], ["M9", 370.310, 122.600], ["M9", 370.310, 124.200], ["M9", 370.310, 125.800], ["M9", 370.310, 127.400], ["M9", 370.310, 129.000], ["M9", 370.310, 130.600], ["M9", 370.310, 132.200], ["M9", 426.560, 67.800], ["M9", 426.560, 69.400], ["M9", 426.560, 71.000], ["M9", 426.560, 72.600], ["M9", 426.560, 74.200], ["M9", 426.560, 75.800], ["M9", 426.560, 77.400], ["M9", 426.560, 79.000], ["M9", 426.560, 80.600], ["M9", 426.560, 82.200], ["M9", 420.310, 67.800], ["M9", 420.310, 69.400], ["M9", 420.310, 71.000], ["M9", 420.310, 72.600], ["M9", 420.310, 74.200], ["M9", 420.310, 75.800], ["M9", 420.310, 77.400], ["M9", 420.310, 79.000], ["M9", 420.310, 80.600], ["M9", 420.310, 82.200], ["M9", 426.560, 167.800], ["M9", 426.560, 169.400], ["M9", 426.560, 171.000], ["M9", 426.560, 172.600], ["M9", 426.560, 174.200], ["M9", 426.560, 175.800], ["M9", 426.560, 177.400], ["M9", 426.560, 179.000], ["M9", 426.560, 180.600], ["M9", 426.560, 182.200], ["M9", 420.310, 167.800], ["M9", 420.310, 169.400], ["M9", 420.310, 171.000], ["M9", 420.310, 172.600], ["M9", 420.310, 174.200], ["M9", 420.310, 175.800], ["M9", 420.310, 177.400], ["M9", 420.310, 179.000], ["M9", 420.310, 180.600], ["M9", 420.310, 182.200], ["M9", 476.560, 17.800], ["M9", 476.560, 19.400], ["M9", 476.560, 21.000], ["M9", 476.560, 22.600], ["M9", 476.560, 24.200], ["M9", 476.560, 25.800], ["M9", 476.560, 27.400], ["M9", 476.560, 29.000], ["M9", 476.560, 30.600], ["M9", 476.560, 32.200], ["M9", 470.310, 17.800], ["M9", 470.310, 19.400], ["M9", 470.310, 21.000], ["M9", 470.310, 22.600], ["M9", 470.310, 24.200], ["M9", 470.310, 25.800], ["M9", 470.310, 27.400], ["M9", 470.310, 29.000], ["M9", 470.310, 30.600], ["M9", 470.310, 32.200], ["M9", 476.560, 117.800], ["M9", 476.560, 119.400], ["M9", 476.560, 121.000], ["M9", 476.560, 122.600], ["M9", 476.560, 124.200], ["M9", 476.560, 125.800], ["M9", 476.560, 127.400], ["M9", 476.560, 129.000], ["M9", 476.560, 130.600], ["M9", 476.560, 132.200], ["M9", 470.310, 117.800], ["M9", 470.310, 119.400], ["M9", 470.310, 121.000], ["M9", 470.310, 122.600], ["M9", 470.310, 124.200], ["M9", 470.310, 125.800], ["M9", 470.310, 127.400], ["M9", 470.310, 129.000], ["M9", 470.310, 130.600], ["M9", 470.310, 132.200]]
