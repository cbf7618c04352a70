# Written by flow/bump_sources.tcl from the top's power grid. Do not edit.
[power]
sources.VDD = [
    ["M9", 32.500, 19.000],
    ["M9", 32.500, 25.000],
    ["M9", 32.500, 31.000],
    ["M9", 22.500, 19.000],
    ["M9", 22.500, 25.000],
    ["M9", 22.500, 31.000],
    ["M9", 132.500, 19.000],
    ["M9", 132.500, 25.000],
    ["M9", 132.500, 31.000],
    ["M9", 122.500, 19.000],
    ["M9", 122.500, 25.000],
    ["M9", 122.500, 31.000],
    ["M9", 232.500, 19.000],
    ["M9", 232.500, 25.000],
    ["M9", 232.500, 31.000],
    ["M9", 222.500, 19.000],
    ["M9", 222.500, 25.000],
    ["M9", 222.500, 31.000],
    ["M9", 332.500, 19.000],
    ["M9", 332.500, 25.000],
    ["M9", 332.500, 31.000],
    ["M9", 322.500, 19.000],
    ["M9", 322.500, 25.000],
    ["M9", 322.500, 31.000],
    ["M9", 432.500, 19.000],
    ["M9", 432.500, 25.000],
    ["M9", 432.500, 31.000],
    ["M9", 422.500, 19.000],
    ["M9", 422.500, 25.000],
    ["M9", 422.500, 31.000],
    ["M9", 82.500, 69.000],
    ["M9", 82.500, 75.000],
    ["M9", 82.500, 81.000],
    ["M9", 72.500, 69.000],
    ["M9", 72.500, 75.000],
    ["M9", 72.500, 81.000],
    ["M9", 182.500, 69.000],
    ["M9", 182.500, 75.000],
    ["M9", 182.500, 81.000],
    ["M9", 172.500, 69.000],
    ["M9", 172.500, 75.000],
    ["M9", 172.500, 81.000],
    ["M9", 282.500, 69.000],
    ["M9", 282.500, 75.000],
    ["M9", 282.500, 81.000],
    ["M9", 272.500, 69.000],
    ["M9", 272.500, 75.000],
    ["M9", 272.500, 81.000],
    ["M9", 382.500, 69.000],
    ["M9", 382.500, 75.000],
    ["M9", 382.500, 81.000],
    ["M9", 372.500, 69.000],
    ["M9", 372.500, 75.000],
    ["M9", 372.500, 81.000],
    ["M9", 32.500, 119.000],
    ["M9", 32.500, 125.000],
    ["M9", 32.500, 131.000],
    ["M9", 22.500, 119.000],
    ["M9", 22.500, 125.000],
    ["M9", 22.500, 131.000],
    ["M9", 132.500, 119.000],
    ["M9", 132.500, 125.000],
    ["M9", 132.500, 131.000],
    ["M9", 122.500, 119.000],
    ["M9", 122.500, 125.000],
    ["M9", 122.500, 131.000],
    ["M9", 232.500, 119.000],
    ["M9", 232.500, 125.000],
    ["M9", 232.500, 131.000],
    ["M9", 222.500, 119.000],
    ["M9", 222.500, 125.000],
    ["M9", 222.500, 131.000],
    ["M9", 332.500, 119.000],
    ["M9", 332.500, 125.000],
    ["M9", 332.500, 131.000],
    ["M9", 322.500, 119.000],
    ["M9", 322.500, 125.000],
    ["M9", 322.500, 131.000],
    ["M9", 432.500, 119.000],
    ["M9", 432.500, 125.000],
    ["M9", 432.500, 131.000],
    ["M9", 422.500, 119.000],
    ["M9", 422.500, 125.000],
    ["M9", 422.500, 131.000],
    ["M9", 82.500, 169.000],
    ["M9", 82.500, 175.000],
    ["M9", 82.500, 181.000],
    ["M9", 72.500, 169.000],
    ["M9", 72.500, 175.000],
    ["M9", 72.500, 181.000],
    ["M9", 182.500, 169.000],
    ["M9", 182.500, 175.000],
    ["M9", 182.500, 181.000],
    ["M9", 172.500, 169.000],
    ["M9", 172.500, 175.000],
    ["M9", 172.500, 181.000],
    ["M9", 282.500, 169.000],
    ["M9", 282.500, 175.000],
    ["M9", 282.500, 181.000],
    ["M9", 272.500, 169.000],
    ["M9", 272.500, 175.000],
    ["M9", 272.500, 181.000],
    ["M9", 382.500, 169.000],
    ["M9", 382.500, 175.000],
    ["M9", 382.500, 181.000],
    ["M9", 372.500, 169.000],
    ["M9", 372.500, 175.000],
    ["M9", 372.500, 181.000],
    ["M9", 32.500, 219.000],
    ["M9", 32.500, 225.000],
    ["M9", 32.500, 231.000],
    ["M9", 22.500, 219.000],
    ["M9", 22.500, 225.000],
    ["M9", 22.500, 231.000],
    ["M9", 132.500, 219.000],
    ["M9", 132.500, 225.000],
    ["M9", 132.500, 231.000],
    ["M9", 122.500, 219.000],
    ["M9", 122.500, 225.000],
    ["M9", 122.500, 231.000],
    ["M9", 232.500, 219.000],
    ["M9", 232.500, 225.000],
    ["M9", 232.500, 231.000],
    ["M9", 222.500, 219.000],
    ["M9", 222.500, 225.000],
    ["M9", 222.500, 231.000],
    ["M9", 332.500, 219.000],
    ["M9", 332.500, 225.000],
    ["M9", 332.500, 231.000],
    ["M9", 322.500, 219.000],
    ["M9", 322.500, 225.000],
    ["M9", 322.500, 231.000],
    ["M9", 432.500, 219.000],
    ["M9", 432.500, 225.000],
    ["M9", 432.500, 231.000],
    ["M9", 422.500, 219.000],
    ["M9", 422.500, 225.000],
    ["M9", 422.500, 231.000],
    ["M9", 82.500, 269.000],
    ["M9", 82.500, 275.000],
    ["M9", 82.500, 281.000],
    ["M9", 72.500, 269.000],
    ["M9", 72.500, 275.000],
    ["M9", 72.500, 281.000],
    ["M9", 182.500, 269.000],
    ["M9", 182.500, 275.000],
    ["M9", 182.500, 281.000],
    ["M9", 172.500, 269.000],
    ["M9", 172.500, 275.000],
    ["M9", 172.500, 281.000],
    ["M9", 282.500, 269.000],
    ["M9", 282.500, 275.000],
    ["M9", 282.500, 281.000],
    ["M9", 272.500, 269.000],
    ["M9", 272.500, 275.000],
    ["M9", 272.500, 281.000],
    ["M9", 382.500, 269.000],
    ["M9", 382.500, 275.000],
    ["M9", 382.500, 281.000],
    ["M9", 372.500, 269.000],
    ["M9", 372.500, 275.000],
    ["M9", 372.500, 281.000]
]
sources.VSS = [
    ["M9", 77.500, 19.000],
    ["M9", 77.500, 25.000],
    ["M9", 77.500, 31.000],
    ["M9", 67.500, 19.000],
    ["M9", 67.500, 25.000],
    ["M9", 67.500, 31.000],
    ["M9", 177.500, 19.000],
    ["M9", 177.500, 25.000],
    ["M9", 177.500, 31.000],
    ["M9", 167.500, 19.000],
    ["M9", 167.500, 25.000],
    ["M9", 167.500, 31.000],
    ["M9", 277.500, 19.000],
    ["M9", 277.500, 25.000],
    ["M9", 277.500, 31.000],
    ["M9", 267.500, 19.000],
    ["M9", 267.500, 25.000],
    ["M9", 267.500, 31.000],
    ["M9", 377.500, 19.000],
    ["M9", 377.500, 25.000],
    ["M9", 377.500, 31.000],
    ["M9", 367.500, 19.000],
    ["M9", 367.500, 25.000],
    ["M9", 367.500, 31.000],
    ["M9", 27.500, 69.000],
    ["M9", 27.500, 75.000],
    ["M9", 27.500, 81.000],
    ["M9", 17.500, 69.000],
    ["M9", 17.500, 75.000],
    ["M9", 17.500, 81.000],
    ["M9", 127.500, 69.000],
    ["M9", 127.500, 75.000],
    ["M9", 127.500, 81.000],
    ["M9", 117.500, 69.000],
    ["M9", 117.500, 75.000],
    ["M9", 117.500, 81.000],
    ["M9", 227.500, 69.000],
    ["M9", 227.500, 75.000],
    ["M9", 227.500, 81.000],
    ["M9", 217.500, 69.000],
    ["M9", 217.500, 75.000],
    ["M9", 217.500, 81.000],
    ["M9", 327.500, 69.000],
    ["M9", 327.500, 75.000],
    ["M9", 327.500, 81.000],
    ["M9", 317.500, 69.000],
    ["M9", 317.500, 75.000],
    ["M9", 317.500, 81.000],
    ["M9", 427.500, 69.000],
    ["M9", 427.500, 75.000],
    ["M9", 427.500, 81.000],
    ["M9", 417.500, 69.000],
    ["M9", 417.500, 75.000],
    ["M9", 417.500, 81.000],
    ["M9", 77.500, 119.000],
    ["M9", 77.500, 125.000],
    ["M9", 77.500, 131.000],
    ["M9", 67.500, 119.000],
    ["M9", 67.500, 125.000],
    ["M9", 67.500, 131.000],
    ["M9", 177.500, 119.000],
    ["M9", 177.500, 125.000],
    ["M9", 177.500, 131.000],
    ["M9", 167.500, 119.000],
    ["M9", 167.500, 125.000],
    ["M9", 167.500, 131.000],
    ["M9", 277.500, 119.000],
    ["M9", 277.500, 125.000],
    ["M9", 277.500, 131.000],
    ["M9", 267.500, 119.000],
    ["M9", 267.500, 125.000],
    ["M9", 267.500, 131.000],
    ["M9", 377.500, 119.000],
    ["M9", 377.500, 125.000],
    ["M9", 377.500, 131.000],
    ["M9", 367.500, 119.000],
    ["M9", 367.500, 125.000],
    ["M9", 367.500, 131.000],
    ["M9", 27.500, 169.000],
    ["M9", 27.500, 175.000],
    ["M9", 27.500, 181.000],
    ["M9", 17.500, 169.000],
    ["M9", 17.500, 175.000],
    ["M9", 17.500, 181.000],
    ["M9", 127.500, 169.000],
    ["M9", 127.500, 175.000],
    ["M9", 127.500, 181.000],
    ["M9", 117.500, 169.000],
    ["M9", 117.500, 175.000],
    ["M9", 117.500, 181.000],
    ["M9", 227.500, 169.000],
    ["M9", 227.500, 175.000],
    ["M9", 227.500, 181.000],
    ["M9", 217.500, 169.000],
    ["M9", 217.500, 175.000],
    ["M9", 217.500, 181.000],
    ["M9", 327.500, 169.000],
    ["M9", 327.500, 175.000],
    ["M9", 327.500, 181.000],
    ["M9", 317.500, 169.000],
    ["M9", 317.500, 175.000],
    ["M9", 317.500, 181.000],
    ["M9", 427.500, 169.000],
    ["M9", 427.500, 175.000],
    ["M9", 427.500, 181.000],
    ["M9", 417.500, 169.000],
    ["M9", 417.500, 175.000],
    ["M9", 417.500, 181.000],
    ["M9", 77.500, 219.000],
    ["M9", 77.500, 225.000],
    ["M9", 77.500, 231.000],
    ["M9", 67.500, 219.000],
    ["M9", 67.500, 225.000],
    ["M9", 67.500, 231.000],
    ["M9", 177.500, 219.000],
    ["M9", 177.500, 225.000],
    ["M9", 177.500, 231.000],
    ["M9", 167.500, 219.000],
    ["M9", 167.500, 225.000],
    ["M9", 167.500, 231.000],
    ["M9", 277.500, 219.000],
    ["M9", 277.500, 225.000],
    ["M9", 277.500, 231.000],
    ["M9", 267.500, 219.000],
    ["M9", 267.500, 225.000],
    ["M9", 267.500, 231.000],
    ["M9", 377.500, 219.000],
    ["M9", 377.500, 225.000],
    ["M9", 377.500, 231.000],
    ["M9", 367.500, 219.000],
    ["M9", 367.500, 225.000],
    ["M9", 367.500, 231.000],
    ["M9", 27.500, 269.000],
    ["M9", 27.500, 275.000],
    ["M9", 27.500, 281.000],
    ["M9", 17.500, 269.000],
    ["M9", 17.500, 275.000],
    ["M9", 17.500, 281.000],
    ["M9", 127.500, 269.000],
    ["M9", 127.500, 275.000],
    ["M9", 127.500, 281.000],
    ["M9", 117.500, 269.000],
    ["M9", 117.500, 275.000],
    ["M9", 117.500, 281.000],
    ["M9", 227.500, 269.000],
    ["M9", 227.500, 275.000],
    ["M9", 227.500, 281.000],
    ["M9", 217.500, 269.000],
    ["M9", 217.500, 275.000],
    ["M9", 217.500, 281.000],
    ["M9", 327.500, 269.000],
    ["M9", 327.500, 275.000],
    ["M9", 327.500, 281.000],
    ["M9", 317.500, 269.000],
    ["M9", 317.500, 275.000],
    ["M9", 317.500, 281.000],
    ["M9", 427.500, 269.000],
    ["M9", 427.500, 275.000],
    ["M9", 427.500, 281.000],
    ["M9", 417.500, 269.000],
    ["M9", 417.500, 275.000],
    ["M9", 417.500, 281.000]
]
