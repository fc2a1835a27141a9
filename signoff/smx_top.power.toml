# ============================================================================
# smx_top.power.toml
# Bump feed points of the top grid, generated
# ============================================================================

# Written by flow/top/pdn.tcl (make pdn-top) as build/smx_top/pdn/power_sources.toml
# and copied here unchanged below this banner.

[power]
sources.VDD = [
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 31.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 81.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 131.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 181.000],
  ["M9", 25.000, 219.000],
  ["M9", 25.000, 225.000],
  ["M9", 25.000, 231.000],
  ["M9", 25.000, 269.000],
  ["M9", 25.000, 275.000],
  ["M9", 25.000, 281.000],
  ["M9", 25.000, 319.000],
  ["M9", 25.000, 325.000],
  ["M9", 25.000, 331.000],
  ["M9", 25.000, 369.000],
  ["M9", 25.000, 375.000],
  ["M9", 25.000, 381.000],
  ["M9", 25.000, 419.000],
  ["M9", 25.000, 425.000],
  ["M9", 25.000, 431.000],
  ["M9", 25.000, 469.000],
  ["M9", 25.000, 475.000],
  ["M9", 25.000, 481.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 31.000],
  ["M9", 75.000, 69.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 81.000],
  ["M9", 75.000, 119.000],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 131.000],
  ["M9", 75.000, 169.000],
  ["M9", 75.000, 175.000],
  ["M9", 75.000, 181.000],
  ["M9", 75.000, 219.000],
  ["M9", 75.000, 225.000],
  ["M9", 75.000, 231.000],
  ["M9", 75.000, 269.000],
  ["M9", 75.000, 275.000],
  ["M9", 75.000, 281.000],
  ["M9", 75.000, 319.000],
  ["M9", 75.000, 325.000],
  ["M9", 75.000, 331.000],
  ["M9", 75.000, 369.000],
  ["M9", 75.000, 375.000],
  ["M9", 75.000, 381.000],
  ["M9", 75.000, 419.000],
  ["M9", 75.000, 425.000],
  ["M9", 75.000, 431.000],
  ["M9", 75.000, 469.000],
  ["M9", 75.000, 475.000],
  ["M9", 75.000, 481.000],
  ["M9", 125.000, 19.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 31.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 81.000],
  ["M9", 125.000, 119.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 131.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 181.000],
  ["M9", 125.000, 219.000],
  ["M9", 125.000, 225.000],
  ["M9", 125.000, 231.000],
  ["M9", 125.000, 269.000],
  ["M9", 125.000, 275.000],
  ["M9", 125.000, 281.000],
  ["M9", 125.000, 319.000],
  ["M9", 125.000, 325.000],
  ["M9", 125.000, 331.000],
  ["M9", 125.000, 369.000],
  ["M9", 125.000, 375.000],
  ["M9", 125.000, 381.000],
  ["M9", 125.000, 419.000],
  ["M9", 125.000, 425.000],
  ["M9", 125.000, 431.000],
  ["M9", 125.000, 469.000],
  ["M9", 125.000, 475.000],
  ["M9", 125.000, 481.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 31.000],
  ["M9", 175.000, 69.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 81.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 131.000],
  ["M9", 175.000, 169.000],
  ["M9", 175.000, 175.000],
  ["M9", 175.000, 181.000],
  ["M9", 175.000, 219.000],
  ["M9", 175.000, 225.000],
  ["M9", 175.000, 231.000],
  ["M9", 175.000, 269.000],
  ["M9", 175.000, 275.000],
  ["M9", 175.000, 281.000],
  ["M9", 175.000, 319.000],
  ["M9", 175.000, 325.000],
  ["M9", 175.000, 331.000],
  ["M9", 175.000, 369.000],
  ["M9", 175.000, 375.000],
  ["M9", 175.000, 381.000],
  ["M9", 175.000, 419.000],
  ["M9", 175.000, 425.000],
  ["M9", 175.000, 431.000],
  ["M9", 175.000, 469.000],
  ["M9", 175.000, 475.000],
  ["M9", 175.000, 481.000],
  ["M9", 225.000, 19.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 31.000],
  ["M9", 225.000, 69.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 81.000],
  ["M9", 225.000, 119.000],
  ["M9", 225.000, 125.000],
  ["M9", 225.000, 131.000],
  ["M9", 225.000, 169.000],
  ["M9", 225.000, 175.000],
  ["M9", 225.000, 181.000],
  ["M9", 225.000, 219.000],
  ["M9", 225.000, 225.000],
  ["M9", 225.000, 231.000],
  ["M9", 225.000, 269.000],
  ["M9", 225.000, 275.000],
  ["M9", 225.000, 281.000],
  ["M9", 225.000, 319.000],
  ["M9", 225.000, 325.000],
  ["M9", 225.000, 331.000],
  ["M9", 225.000, 369.000],
  ["M9", 225.000, 375.000],
  ["M9", 225.000, 381.000],
  ["M9", 225.000, 419.000],
  ["M9", 225.000, 425.000],
  ["M9", 225.000, 431.000],
  ["M9", 225.000, 469.000],
  ["M9", 225.000, 475.000],
  ["M9", 225.000, 481.000],
  ["M9", 275.000, 19.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 31.000],
  ["M9", 275.000, 69.000],
  ["M9", 275.000, 75.000],
  ["M9", 275.000, 81.000],
  ["M9", 275.000, 119.000],
  ["M9", 275.000, 125.000],
  ["M9", 275.000, 131.000],
  ["M9", 275.000, 169.000],
  ["M9", 275.000, 175.000],
  ["M9", 275.000, 181.000],
  ["M9", 275.000, 219.000],
  ["M9", 275.000, 225.000],
  ["M9", 275.000, 231.000],
  ["M9", 325.000, 19.000],
  ["M9", 325.000, 25.000],
  ["M9", 325.000, 31.000],
  ["M9", 325.000, 69.000],
  ["M9", 325.000, 75.000],
  ["M9", 325.000, 81.000],
  ["M9", 325.000, 119.000],
  ["M9", 325.000, 125.000],
  ["M9", 325.000, 131.000],
  ["M9", 325.000, 169.000],
  ["M9", 325.000, 175.000],
  ["M9", 325.000, 181.000],
  ["M9", 325.000, 219.000],
  ["M9", 325.000, 225.000],
  ["M9", 325.000, 231.000],
  ["M9", 375.000, 19.000],
  ["M9", 375.000, 25.000],
  ["M9", 375.000, 31.000],
  ["M9", 375.000, 69.000],
  ["M9", 375.000, 75.000],
  ["M9", 375.000, 81.000],
  ["M9", 375.000, 119.000],
  ["M9", 375.000, 125.000],
  ["M9", 375.000, 131.000],
  ["M9", 375.000, 169.000],
  ["M9", 375.000, 175.000],
  ["M9", 375.000, 181.000],
  ["M9", 375.000, 219.000],
  ["M9", 375.000, 225.000],
  ["M9", 375.000, 231.000],
  ["M9", 425.000, 19.000],
  ["M9", 425.000, 25.000],
  ["M9", 425.000, 31.000],
  ["M9", 425.000, 69.000],
  ["M9", 425.000, 75.000],
  ["M9", 425.000, 81.000],
  ["M9", 425.000, 119.000],
  ["M9", 425.000, 125.000],
  ["M9", 425.000, 131.000],
  ["M9", 425.000, 169.000],
  ["M9", 425.000, 175.000],
  ["M9", 425.000, 181.000],
  ["M9", 425.000, 219.000],
  ["M9", 425.000, 225.000],
  ["M9", 425.000, 231.000],
  ["M9", 475.000, 19.000],
  ["M9", 475.000, 25.000],
  ["M9", 475.000, 31.000],
  ["M9", 475.000, 69.000],
  ["M9", 475.000, 75.000],
  ["M9", 475.000, 81.000],
  ["M9", 475.000, 119.000],
  ["M9", 475.000, 125.000],
  ["M9", 475.000, 131.000],
  ["M9", 475.000, 169.000],
  ["M9", 475.000, 175.000],
  ["M9", 475.000, 181.000],
  ["M9", 475.000, 219.000],
  ["M9", 475.000, 225.000],
  ["M9", 475.000, 231.000]
]
sources.VSS = [
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 56.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 106.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 156.000],
  ["M9", 50.000, 194.000],
  ["M9", 50.000, 200.000],
  ["M9", 50.000, 206.000],
  ["M9", 50.000, 244.000],
  ["M9", 50.000, 250.000],
  ["M9", 50.000, 256.000],
  ["M9", 50.000, 294.000],
  ["M9", 50.000, 300.000],
  ["M9", 50.000, 306.000],
  ["M9", 50.000, 344.000],
  ["M9", 50.000, 350.000],
  ["M9", 50.000, 356.000],
  ["M9", 50.000, 394.000],
  ["M9", 50.000, 400.000],
  ["M9", 50.000, 406.000],
  ["M9", 50.000, 444.000],
  ["M9", 50.000, 450.000],
  ["M9", 50.000, 456.000],
  ["M9", 50.000, 494.000],
  ["M9", 50.000, 500.000],
  ["M9", 50.000, 506.000],
  ["M9", 100.000, 44.000],
  ["M9", 100.000, 50.000],
  ["M9", 100.000, 56.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 106.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 156.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 200.000],
  ["M9", 100.000, 206.000],
  ["M9", 100.000, 244.000],
  ["M9", 100.000, 250.000],
  ["M9", 100.000, 256.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 300.000],
  ["M9", 100.000, 306.000],
  ["M9", 100.000, 344.000],
  ["M9", 100.000, 350.000],
  ["M9", 100.000, 356.000],
  ["M9", 100.000, 394.000],
  ["M9", 100.000, 400.000],
  ["M9", 100.000, 406.000],
  ["M9", 100.000, 444.000],
  ["M9", 100.000, 450.000],
  ["M9", 100.000, 456.000],
  ["M9", 100.000, 494.000],
  ["M9", 100.000, 500.000],
  ["M9", 100.000, 506.000],
  ["M9", 150.000, 44.000],
  ["M9", 150.000, 50.000],
  ["M9", 150.000, 56.000],
  ["M9", 150.000, 94.000],
  ["M9", 150.000, 100.000],
  ["M9", 150.000, 106.000],
  ["M9", 150.000, 144.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 156.000],
  ["M9", 150.000, 194.000],
  ["M9", 150.000, 200.000],
  ["M9", 150.000, 206.000],
  ["M9", 150.000, 244.000],
  ["M9", 150.000, 250.000],
  ["M9", 150.000, 256.000],
  ["M9", 150.000, 294.000],
  ["M9", 150.000, 300.000],
  ["M9", 150.000, 306.000],
  ["M9", 150.000, 344.000],
  ["M9", 150.000, 350.000],
  ["M9", 150.000, 356.000],
  ["M9", 150.000, 394.000],
  ["M9", 150.000, 400.000],
  ["M9", 150.000, 406.000],
  ["M9", 150.000, 444.000],
  ["M9", 150.000, 450.000],
  ["M9", 150.000, 456.000],
  ["M9", 150.000, 494.000],
  ["M9", 150.000, 500.000],
  ["M9", 150.000, 506.000],
  ["M9", 200.000, 44.000],
  ["M9", 200.000, 50.000],
  ["M9", 200.000, 56.000],
  ["M9", 200.000, 94.000],
  ["M9", 200.000, 100.000],
  ["M9", 200.000, 106.000],
  ["M9", 200.000, 144.000],
  ["M9", 200.000, 150.000],
  ["M9", 200.000, 156.000],
  ["M9", 200.000, 194.000],
  ["M9", 200.000, 200.000],
  ["M9", 200.000, 206.000],
  ["M9", 200.000, 244.000],
  ["M9", 200.000, 250.000],
  ["M9", 200.000, 256.000],
  ["M9", 200.000, 294.000],
  ["M9", 200.000, 300.000],
  ["M9", 200.000, 306.000],
  ["M9", 200.000, 344.000],
  ["M9", 200.000, 350.000],
  ["M9", 200.000, 356.000],
  ["M9", 200.000, 394.000],
  ["M9", 200.000, 400.000],
  ["M9", 200.000, 406.000],
  ["M9", 200.000, 444.000],
  ["M9", 200.000, 450.000],
  ["M9", 200.000, 456.000],
  ["M9", 200.000, 494.000],
  ["M9", 200.000, 500.000],
  ["M9", 200.000, 506.000],
  ["M9", 250.000, 44.000],
  ["M9", 250.000, 50.000],
  ["M9", 250.000, 56.000],
  ["M9", 250.000, 94.000],
  ["M9", 250.000, 100.000],
  ["M9", 250.000, 106.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 150.000],
  ["M9", 250.000, 156.000],
  ["M9", 250.000, 194.000],
  ["M9", 250.000, 200.000],
  ["M9", 250.000, 206.000],
  ["M9", 250.000, 244.000],
  ["M9", 250.000, 250.000],
  ["M9", 250.000, 256.000],
  ["M9", 250.000, 294.000],
  ["M9", 250.000, 300.000],
  ["M9", 250.000, 306.000],
  ["M9", 250.000, 344.000],
  ["M9", 250.000, 350.000],
  ["M9", 250.000, 356.000],
  ["M9", 250.000, 394.000],
  ["M9", 250.000, 400.000],
  ["M9", 250.000, 406.000],
  ["M9", 250.000, 444.000],
  ["M9", 250.000, 450.000],
  ["M9", 250.000, 456.000],
  ["M9", 250.000, 494.000],
  ["M9", 250.000, 500.000],
  ["M9", 250.000, 506.000],
  ["M9", 300.000, 44.000],
  ["M9", 300.000, 50.000],
  ["M9", 300.000, 56.000],
  ["M9", 300.000, 94.000],
  ["M9", 300.000, 100.000],
  ["M9", 300.000, 106.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 150.000],
  ["M9", 300.000, 156.000],
  ["M9", 300.000, 194.000],
  ["M9", 300.000, 200.000],
  ["M9", 300.000, 206.000],
  ["M9", 300.000, 244.000],
  ["M9", 300.000, 250.000],
  ["M9", 300.000, 256.000],
  ["M9", 350.000, 44.000],
  ["M9", 350.000, 50.000],
  ["M9", 350.000, 56.000],
  ["M9", 350.000, 94.000],
  ["M9", 350.000, 100.000],
  ["M9", 350.000, 106.000],
  ["M9", 350.000, 144.000],
  ["M9", 350.000, 150.000],
  ["M9", 350.000, 156.000],
  ["M9", 350.000, 194.000],
  ["M9", 350.000, 200.000],
  ["M9", 350.000, 206.000],
  ["M9", 350.000, 244.000],
  ["M9", 350.000, 250.000],
  ["M9", 350.000, 256.000],
  ["M9", 400.000, 44.000],
  ["M9", 400.000, 50.000],
  ["M9", 400.000, 56.000],
  ["M9", 400.000, 94.000],
  ["M9", 400.000, 100.000],
  ["M9", 400.000, 106.000],
  ["M9", 400.000, 144.000],
  ["M9", 400.000, 150.000],
  ["M9", 400.000, 156.000],
  ["M9", 400.000, 194.000],
  ["M9", 400.000, 200.000],
  ["M9", 400.000, 206.000],
  ["M9", 400.000, 244.000],
  ["M9", 400.000, 250.000],
  ["M9", 400.000, 256.000],
  ["M9", 450.000, 44.000],
  ["M9", 450.000, 50.000],
  ["M9", 450.000, 56.000],
  ["M9", 450.000, 94.000],
  ["M9", 450.000, 100.000],
  ["M9", 450.000, 106.000],
  ["M9", 450.000, 144.000],
  ["M9", 450.000, 150.000],
  ["M9", 450.000, 156.000],
  ["M9", 450.000, 194.000],
  ["M9", 450.000, 200.000],
  ["M9", 450.000, 206.000],
  ["M9", 450.000, 244.000],
  ["M9", 450.000, 250.000],
  ["M9", 450.000, 256.000],
  ["M9", 500.000, 44.000],
  ["M9", 500.000, 50.000],
  ["M9", 500.000, 56.000],
  ["M9", 500.000, 94.000],
  ["M9", 500.000, 100.000],
  ["M9", 500.000, 106.000],
  ["M9", 500.000, 144.000],
  ["M9", 500.000, 150.000],
  ["M9", 500.000, 156.000],
  ["M9", 500.000, 194.000],
  ["M9", 500.000, 200.000],
  ["M9", 500.000, 206.000],
  ["M9", 500.000, 244.000],
  ["M9", 500.000, 250.000],
  ["M9", 500.000, 256.000]
]
