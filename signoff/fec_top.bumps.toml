# Written by flow/bump_sources.tcl from the top's power grid. Do not edit.
[power]
sources.VDD = [
    ["M9", 31.080, 19.000],
    ["M9", 31.080, 25.000],
    ["M9", 31.080, 31.000],
    ["M9", 21.080, 19.000],
    ["M9", 21.080, 25.000],
    ["M9", 21.080, 31.000],
    ["M9", 131.080, 19.000],
    ["M9", 131.080, 25.000],
    ["M9", 131.080, 31.000],
    ["M9", 121.080, 19.000],
    ["M9", 121.080, 25.000],
    ["M9", 121.080, 31.000],
    ["M9", 231.080, 19.000],
    ["M9", 231.080, 25.000],
    ["M9", 231.080, 31.000],
    ["M9", 221.080, 19.000],
    ["M9", 221.080, 25.000],
    ["M9", 221.080, 31.000],
    ["M9", 331.080, 19.000],
    ["M9", 331.080, 25.000],
    ["M9", 331.080, 31.000],
    ["M9", 321.080, 19.000],
    ["M9", 321.080, 25.000],
    ["M9", 321.080, 31.000],
    ["M9", 431.080, 19.000],
    ["M9", 431.080, 25.000],
    ["M9", 431.080, 31.000],
    ["M9", 421.080, 19.000],
    ["M9", 421.080, 25.000],
    ["M9", 421.080, 31.000],
    ["M9", 81.080, 69.000],
    ["M9", 81.080, 75.000],
    ["M9", 81.080, 81.000],
    ["M9", 71.080, 69.000],
    ["M9", 71.080, 75.000],
    ["M9", 71.080, 81.000],
    ["M9", 181.080, 69.000],
    ["M9", 181.080, 75.000],
    ["M9", 181.080, 81.000],
    ["M9", 171.080, 69.000],
    ["M9", 171.080, 75.000],
    ["M9", 171.080, 81.000],
    ["M9", 281.080, 69.000],
    ["M9", 281.080, 75.000],
    ["M9", 281.080, 81.000],
    ["M9", 271.080, 69.000],
    ["M9", 271.080, 75.000],
    ["M9", 271.080, 81.000],
    ["M9", 381.080, 69.000],
    ["M9", 381.080, 75.000],
    ["M9", 381.080, 81.000],
    ["M9", 371.080, 69.000],
    ["M9", 371.080, 75.000],
    ["M9", 371.080, 81.000],
    ["M9", 31.080, 119.000],
    ["M9", 31.080, 125.000],
    ["M9", 31.080, 131.000],
    ["M9", 21.080, 119.000],
    ["M9", 21.080, 125.000],
    ["M9", 21.080, 131.000],
    ["M9", 131.080, 119.000],
    ["M9", 131.080, 125.000],
    ["M9", 131.080, 131.000],
    ["M9", 121.080, 119.000],
    ["M9", 121.080, 125.000],
    ["M9", 121.080, 131.000],
    ["M9", 231.080, 119.000],
    ["M9", 231.080, 125.000],
    ["M9", 231.080, 131.000],
    ["M9", 221.080, 119.000],
    ["M9", 221.080, 125.000],
    ["M9", 221.080, 131.000],
    ["M9", 331.080, 119.000],
    ["M9", 331.080, 125.000],
    ["M9", 331.080, 131.000],
    ["M9", 321.080, 119.000],
    ["M9", 321.080, 125.000],
    ["M9", 321.080, 131.000],
    ["M9", 431.080, 119.000],
    ["M9", 431.080, 125.000],
    ["M9", 431.080, 131.000],
    ["M9", 421.080, 119.000],
    ["M9", 421.080, 125.000],
    ["M9", 421.080, 131.000],
    ["M9", 81.080, 169.000],
    ["M9", 81.080, 175.000],
    ["M9", 81.080, 181.000],
    ["M9", 71.080, 169.000],
    ["M9", 71.080, 175.000],
    ["M9", 71.080, 181.000],
    ["M9", 181.080, 169.000],
    ["M9", 181.080, 175.000],
    ["M9", 181.080, 181.000],
    ["M9", 171.080, 169.000],
    ["M9", 171.080, 175.000],
    ["M9", 171.080, 181.000],
    ["M9", 281.080, 169.000],
    ["M9", 281.080, 175.000],
    ["M9", 281.080, 181.000],
    ["M9", 271.080, 169.000],
    ["M9", 271.080, 175.000],
    ["M9", 271.080, 181.000],
    ["M9", 381.080, 169.000],
    ["M9", 381.080, 175.000],
    ["M9", 381.080, 181.000],
    ["M9", 371.080, 169.000],
    ["M9", 371.080, 175.000],
    ["M9", 371.080, 181.000],
    ["M9", 31.080, 219.000],
    ["M9", 31.080, 225.000],
    ["M9", 31.080, 231.000],
    ["M9", 21.080, 219.000],
    ["M9", 21.080, 225.000],
    ["M9", 21.080, 231.000],
    ["M9", 131.080, 219.000],
    ["M9", 131.080, 225.000],
    ["M9", 131.080, 231.000],
    ["M9", 121.080, 219.000],
    ["M9", 121.080, 225.000],
    ["M9", 121.080, 231.000],
    ["M9", 231.080, 219.000],
    ["M9", 231.080, 225.000],
    ["M9", 231.080, 231.000],
    ["M9", 221.080, 219.000],
    ["M9", 221.080, 225.000],
    ["M9", 221.080, 231.000],
    ["M9", 331.080, 219.000],
    ["M9", 331.080, 225.000],
    ["M9", 331.080, 231.000],
    ["M9", 321.080, 219.000],
    ["M9", 321.080, 225.000],
    ["M9", 321.080, 231.000],
    ["M9", 431.080, 219.000],
    ["M9", 431.080, 225.000],
    ["M9", 431.080, 231.000],
    ["M9", 421.080, 219.000],
    ["M9", 421.080, 225.000],
    ["M9", 421.080, 231.000],
    ["M9", 81.080, 269.000],
    ["M9", 81.080, 275.000],
    ["M9", 81.080, 281.000],
    ["M9", 71.080, 269.000],
    ["M9", 71.080, 275.000],
    ["M9", 71.080, 281.000],
    ["M9", 181.080, 269.000],
    ["M9", 181.080, 275.000],
    ["M9", 181.080, 281.000],
    ["M9", 171.080, 269.000],
    ["M9", 171.080, 275.000],
    ["M9", 171.080, 281.000],
    ["M9", 281.080, 269.000],
    ["M9", 281.080, 275.000],
    ["M9", 281.080, 281.000],
    ["M9", 271.080, 269.000],
    ["M9", 271.080, 275.000],
    ["M9", 271.080, 281.000],
    ["M9", 381.080, 269.000],
    ["M9", 381.080, 275.000],
    ["M9", 381.080, 281.000],
    ["M9", 371.080, 269.000],
    ["M9", 371.080, 275.000],
    ["M9", 371.080, 281.000]
]
sources.VSS = [
    ["M9", 76.080, 19.000],
    ["M9", 76.080, 25.000],
    ["M9", 76.080, 31.000],
    ["M9", 176.080, 19.000],
    ["M9", 176.080, 25.000],
    ["M9", 176.080, 31.000],
    ["M9", 276.080, 19.000],
    ["M9", 276.080, 25.000],
    ["M9", 276.080, 31.000],
    ["M9", 376.080, 19.000],
    ["M9", 376.080, 25.000],
    ["M9", 376.080, 31.000],
    ["M9", 26.080, 69.000],
    ["M9", 26.080, 75.000],
    ["M9", 26.080, 81.000],
    ["M9", 126.080, 69.000],
    ["M9", 126.080, 75.000],
    ["M9", 126.080, 81.000],
    ["M9", 226.080, 69.000],
    ["M9", 226.080, 75.000],
    ["M9", 226.080, 81.000],
    ["M9", 326.080, 69.000],
    ["M9", 326.080, 75.000],
    ["M9", 326.080, 81.000],
    ["M9", 426.080, 69.000],
    ["M9", 426.080, 75.000],
    ["M9", 426.080, 81.000],
    ["M9", 76.080, 119.000],
    ["M9", 76.080, 125.000],
    ["M9", 76.080, 131.000],
    ["M9", 176.080, 119.000],
    ["M9", 176.080, 125.000],
    ["M9", 176.080, 131.000],
    ["M9", 276.080, 119.000],
    ["M9", 276.080, 125.000],
    ["M9", 276.080, 131.000],
    ["M9", 376.080, 119.000],
    ["M9", 376.080, 125.000],
    ["M9", 376.080, 131.000],
    ["M9", 26.080, 169.000],
    ["M9", 26.080, 175.000],
    ["M9", 26.080, 181.000],
    ["M9", 126.080, 169.000],
    ["M9", 126.080, 175.000],
    ["M9", 126.080, 181.000],
    ["M9", 226.080, 169.000],
    ["M9", 226.080, 175.000],
    ["M9", 226.080, 181.000],
    ["M9", 326.080, 169.000],
    ["M9", 326.080, 175.000],
    ["M9", 326.080, 181.000],
    ["M9", 426.080, 169.000],
    ["M9", 426.080, 175.000],
    ["M9", 426.080, 181.000],
    ["M9", 76.080, 219.000],
    ["M9", 76.080, 225.000],
    ["M9", 76.080, 231.000],
    ["M9", 176.080, 219.000],
    ["M9", 176.080, 225.000],
    ["M9", 176.080, 231.000],
    ["M9", 276.080, 219.000],
    ["M9", 276.080, 225.000],
    ["M9", 276.080, 231.000],
    ["M9", 376.080, 219.000],
    ["M9", 376.080, 225.000],
    ["M9", 376.080, 231.000],
    ["M9", 26.080, 269.000],
    ["M9", 26.080, 275.000],
    ["M9", 26.080, 281.000],
    ["M9", 126.080, 269.000],
    ["M9", 126.080, 275.000],
    ["M9", 126.080, 281.000],
    ["M9", 226.080, 269.000],
    ["M9", 226.080, 275.000],
    ["M9", 226.080, 281.000],
    ["M9", 326.080, 269.000],
    ["M9", 326.080, 275.000],
    ["M9", 326.080, 281.000],
    ["M9", 426.080, 269.000],
    ["M9", 426.080, 275.000],
    ["M9", 426.080, 281.000]
]
