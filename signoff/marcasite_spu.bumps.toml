# Bump feed points of the cluster, written by scripts/bump_sources.tcl 503.712 438.48
[power]
sources.VDD = [["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0], ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0], ["M9", 25.0, 217.0], ["M9", 25.0, 221.0], ["M9", 25.0, 225.0], ["M9", 25.0, 229.0], ["M9", 25.0, 233.0], ["M9", 25.0, 317.0], ["M9", 25.0, 321.0], ["M9", 25.0, 325.0], ["M9", 25.0, 329.0], ["M9", 25.0, 333.0], ["M9", 25.0, 417.0], ["M9", 25.0, 421.0], ["M9", 25.0, 425.0], ["M9", 25.0, 429.0], ["M9", 25.0, 433.0], ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0], ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0], ["M9", 75.0, 217.0], ["M9", 75.0, 221.0], ["M9", 75.0, 225.0], ["M9", 75.0, 229.0], ["M9", 75.0, 233.0], ["M9", 75.0, 317.0], ["M9", 75.0, 321.0], ["M9", 75.0, 325.0], ["M9", 75.0, 329.0], ["M9", 75.0, 333.0], ["M9", 75.0, 417.0], ["M9", 75.0, 421.0], ["M9", 75.0, 425.0], ["M9", 75.0, 429.0], ["M9", 75.0, 433.0], ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0], ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0], ["M9", 125.0, 217.0], ["M9", 125.0, 221.0], ["M9", 125.0, 225.0], ["M9", 125.0, 229.0], ["M9", 125.0, 233.0], ["M9", 125.0, 317.0], ["M9", 125.0, 321.0], ["M9", 125.0, 325.0], ["M9", 125.0, 329.0], ["M9", 125.0, 333.0], ["M9", 125.0, 417.0], ["M9", 125.0, 421.0], ["M9", 125.0, 425.0], ["M9", 125.0, 429.0], ["M9", 125.0, 433.0], ["M9", 175.0, 17.0], ["M9", 175.0, 21.0], ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0], ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0], ["M9", 175.0, 217.0], ["M9", 175.0, 221.0], ["M9", 175.0, 225.0], ["M9", 175.0, 229.0], ["M9", 175.0, 233.0], ["M9", 175.0, 317.0], ["M9", 175.0, 321.0], ["M9", 175.0, 325.0], ["M9", 175.0, 329.0], ["M9", 175.0, 333.0], ["M9", 175.0, 417.0], ["M9", 175.0, 421.0], ["M9", 175.0, 425.0], ["M9", 175.0, 429.0], ["M9", 175.0, 433.0], ["M9", 225.0, 17.0], ["M9", 225.0, 21.0], ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0], ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0], ["M9", 225.0, 217.0], ["M9", 225.0, 221.0], ["M9", 225.0, 225.0], ["M9", 225.0, 229.0], ["M9", 225.0, 233.0], ["M9", 225.0, 317.0], ["M9", 225.0, 321.0], ["M9", 225.0, 325.0], ["M9", 225.0, 329.0], ["M9", 225.0, 333.0], ["M9", 225.0, 417.0], ["M9", 225.0, 421.0], ["M9", 225.0, 425.0], ["M9", 225.0, 429.0], ["M9", 225.0, 433.0], ["M9", 275.0, 17.0], ["M9", 275.0, 21.0], ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0], ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0], ["M9", 275.0, 217.0], ["M9", 275.0, 221.0], ["M9", 275.0, 225.0], ["M9", 275.0, 229.0], ["M9", 275.0, 233.0], ["M9", 275.0, 317.0], ["M9", 275.0, 321.0], ["M9", 275.0, 325.0], ["M9", 275.0, 329.0], ["M9", 275.0, 333.0], ["M9", 275.0, 417.0], ["M9", 275.0, 421.0], ["M9", 275.0, 425.0], ["M9", 275.0, 429.0], ["M9", 275.0, 433.0], ["M9", 325.0, 17.0], ["M9", 325.0, 21.0], ["M9", 325.0, 25.0], ["M9", 325.0, 29.0], ["M9", 325.0, 33.0], ["M9", 325.0, 117.0], ["M9", 325.0, 121.0], ["M9", 325.0, 125.0], ["M9", 325.0, 129.0], ["M9", 325.0, 133.0], ["M9", 325.0, 217.0], ["M9", 325.0, 221.0], ["M9", 325.0, 225.0], ["M9", 325.0, 229.0], ["M9", 325.0, 233.0], ["M9", 325.0, 317.0], ["M9", 325.0, 321.0], ["M9", 325.0, 325.0], ["M9", 325.0, 329.0], ["M9", 325.0, 333.0], ["M9", 325.0, 417.0], ["M9", 325.0, 421.0], ["M9", 325.0, 425.0], ["M9", 325.0, 429.0], ["M9", 325.0, 433.0], ["M9", 375.0, 17.0], ["M9", 375.0, 21.0], ["M9", 375.0, 25.0], ["M9", 375.0, 29.0], ["M9", 375.0, 33.0], ["M9", 375.0, 117.0], ["M9", 375.0, 121.0], ["M9", 375.0, 125.0], ["M9", 375.0, 129.0], ["M9", 375.0, 133.0], ["M9", 375.0, 217.0], ["M9", 375.0, 221.0], ["M9", 375.0, 225.0], ["M9", 375.0, 229.0], ["M9", 375.0, 233.0], ["M9", 375.0, 317.0], ["M9", 375.0, 321.0], ["M9", 375.0, 325.0], ["M9", 375.0, 329.0], ["M9", 375.0, 333.0], ["M9", 375.0, 417.0], ["M9", 375.0, 421.0], ["M9", 375.0, 425.0], ["M9", 375.0, 429.0], ["M9", 375.0, 433.0], ["M9", 425.0, 17.0], ["M9", 425.0, 21.0], ["M9", 425.0, 25.0], ["M9", 425.0, 29.0], ["M9", 425.0, 33.0], ["M9", 425.0, 117.0], ["M9", 425.0, 121.0], ["M9", 425.0, 125.0], ["M9", 425.0, 129.0], ["M9", 425.0, 133.0], ["M9", 425.0, 217.0], ["M9", 425.0, 221.0], ["M9", 425.0, 225.0], ["M9", 425.0, 229.0], ["M9", 425.0, 233.0], ["M9", 425.0, 317.0], ["M9", 425.0, 321.0], ["M9", 425.0, 325.0], ["M9", 425.0, 329.0], ["M9", 425.0, 333.0], ["M9", 425.0, 417.0], ["M9", 425.0, 421.0], ["M9", 425.0, 425.0], ["M9", 425.0, 429.0], ["M9", 425.0, 433.0], ["M9", 475.0, 17.0], ["M9", 475.0, 21.0], ["M9", 475.0, 25.0], ["M9", 475.0, 29.0], ["M9", 475.0, 33.0], ["M9", 475.0, 117.0], ["M9", 475.0, 121.0], ["M9", 475.0, 125.0], ["M9", 475.0, 129.0], ["M9", 475.0, 133.0], ["M9", 475.0, 217.0], ["M9", 475.0, 221.0], ["M9", 475.0, 225.0], ["M9", 475.0, 229.0], ["M9", 475.0, 233.0], ["M9", 475.0, 317.0], ["M9", 475.0, 321.0], ["M9", 475.0, 325.0], ["M9", 475.0, 329.0], ["M9", 475.0, 333.0], ["M9", 475.0, 417.0], ["M9", 475.0, 421.0], ["M9", 475.0, 425.0], ["M9", 475.0, 429.0], ["M9", 475.0, 433.0]]
sources.VSS = [["M9", 50.0, 67.0], ["M9", 50.0, 71.0], ["M9", 50.0, 75.0], ["M9", 50.0, 79.0], ["M9", 50.0, 83.0], ["M9", 50.0, 167.0], ["M9", 50.0, 171.0], ["M9", 50.0, 175.0], ["M9", 50.0, 179.0], ["M9", 50.0, 183.0], ["M9", 50.0, 267.0], ["M9", 50.0, 271.0], ["M9", 50.0, 275.0], ["M9", 50.0, 279.0], ["M9", 50.0, 283.0], ["M9", 50.0, 367.0], ["M9", 50.0, 371.0], ["M9", 50.0, 375.0], ["M9", 50.0, 379.0], ["M9", 50.0, 383.0], ["M9", 100.0, 67.0], ["M9", 100.0, 71.0], ["M9", 100.0, 75.0], ["M9", 100.0, 79.0], ["M9", 100.0, 83.0], ["M9", 100.0, 167.0], ["M9", 100.0, 171.0], ["M9", 100.0, 175.0], ["M9", 100.0, 179.0], ["M9", 100.0, 183.0], ["M9", 100.0, 267.0], ["M9", 100.0, 271.0], ["M9", 100.0, 275.0], ["M9", 100.0, 279.0], ["M9", 100.0, 283.0], ["M9", 100.0, 367.0], ["M9", 100.0, 371.0], ["M9", 100.0, 375.0], ["M9", 100.0, 379.0], ["M9", 100.0, 383.0], ["M9", 150.0, 67.0], ["M9", 150.0, 71.0], ["M9", 150.0, 75.0], ["M9", 150.0, 79.0], ["M9", 150.0, 83.0], ["M9", 150.0, 167.0], ["M9", 150.0, 171.0], ["M9", 150.0, 175.0], ["M9", 150.0, 179.0], ["M9", 150.0, 183.0], ["M9", 150.0, 267.0], ["M9", 150.0, 271.0], ["M9", 150.0, 275.0], ["M9", 150.0, 279.0], ["M9", 150.0, 283.0], ["M9", 150.0, 367.0], ["M9", 150.0, 371.0], ["M9", 150.0, 375.0], ["M9", 150.0, 379.0], ["M9", 150.0, 383.0], ["M9", 200.0, 67.0], ["M9", 200.0, 71.0], ["M9", 200.0, 75.0], ["M9", 200.0, 79.0], ["M9", 200.0, 83.0], ["M9", 200.0, 167.0], ["M9", 200.0, 171.0], ["M9", 200.0, 175.0], ["M9", 200.0, 179.0], ["M9", 200.0, 183.0], ["M9", 200.0, 267.0], ["M9", 200.0, 271.0], ["M9", 200.0, 275.0], ["M9", 200.0, 279.0], ["M9", 200.0, 283.0], ["M9", 200.0, 367.0], ["M9", 200.0, 371.0], ["M9", 200.0, 375.0], ["M9", 200.0, 379.0], ["M9", 200.0, 383.0], ["M9", 250.0, 67.0], ["M9", 250.0, 71.0], ["M9", 250.0, 75.0], ["M9", 250.0, 79.0], ["M9", 250.0, 83.0], ["M9", 250.0, 167.0], ["M9", 250.0, 171.0], ["M9", 250.0, 175.0], ["M9", 250.0, 179.0], ["M9", 250.0, 183.0], ["M9", 250.0, 267.0], ["M9", 250.0, 271.0], ["M9", 250.0, 275.0], ["M9", 250.0, 279.0], ["M9", 250.0, 283.0], ["M9", 250.0, 367.0], ["M9", 250.0, 371.0], ["M9", 250.0, 375.0], ["M9", 250.0, 379.0], ["M9", 250.0, 383.0], ["M9", 300.0, 67.0], ["M9", 300.0, 71.0], ["M9", 300.0, 75.0], ["M9", 300.0, 79.0], ["M9", 300.0, 83.0], ["M9", 300.0, 167.0], ["M9", 300.0, 171.0], ["M9", 300.0, 175.0], ["M9", 300.0, 179.0], ["M9", 300.0, 183.0], ["M9", 300.0, 267.0], ["M9", 300.0, 271.0], ["M9", 300.0, 275.0], ["M9", 300.0, 279.0], ["M9", 300.0, 283.0], ["M9", 300.0, 367.0], ["M9", 300.0, 371.0], ["M9", 300.0, 375.0], ["M9", 300.0, 379.0], ["M9", 300.0, 383.0], ["M9", 350.0, 67.0], ["M9", 350.0, 71.0], ["M9", 350.0, 75.0], ["M9", 350.0, 79.0], ["M9", 350.0, 83.0], ["M9", 350.0, 167.0], ["M9", 350.0, 171.0], ["M9", 350.0, 175.0], ["M9", 350.0, 179.0], ["M9", 350.0, 183.0], ["M9", 350.0, 267.0], ["M9", 350.0, 271.0], ["M9", 350.0, 275.0], ["M9", 350.0, 279.0], ["M9", 350.0, 283.0], ["M9", 350.0, 367.0], ["M9", 350.0, 371.0], ["M9", 350.0, 375.0], ["M9", 350.0, 379.0], ["M9", 350.0, 383.0], ["M9", 400.0, 67.0], ["M9", 400.0, 71.0], ["M9", 400.0, 75.0], ["M9", 400.0, 79.0], ["M9", 400.0, 83.0], ["M9", 400.0, 167.0], ["M9", 400.0, 171.0], ["M9", 400.0, 175.0], ["M9", 400.0, 179.0], ["M9", 400.0, 183.0], ["M9", 400.0, 267.0], ["M9", 400.0, 271.0], ["M9", 400.0, 275.0], ["M9", 400.0, 279.0], ["M9", 400.0, 283.0], ["M9", 400.0, 367.0], ["M9", 400.0, 371.0], ["M9", 400.0, 375.0], ["M9", 400.0, 379.0], ["M9", 400.0, 383.0], ["M9", 450.0, 67.0], ["M9", 450.0, 71.0], ["M9", 450.0, 75.0], ["M9", 450.0, 79.0], ["M9", 450.0, 83.0], ["M9", 450.0, 167.0], ["M9", 450.0, 171.0], ["M9", 450.0, 175.0], ["M9", 450.0, 179.0], ["M9", 450.0, 183.0], ["M9", 450.0, 267.0], ["M9", 450.0, 271.0], ["M9", 450.0, 275.0], ["M9", 450.0, 279.0], ["M9", 450.0, 283.0], ["M9", 450.0, 367.0], ["M9", 450.0, 371.0], ["M9", 450.0, 375.0], ["M9", 450.0, 379.0], ["M9", 450.0, 383.0], ["M9", 500.0, 67.0], ["M9", 500.0, 71.0], ["M9", 500.0, 75.0], ["M9", 500.0, 79.0], ["M9", 500.0, 83.0], ["M9", 500.0, 167.0], ["M9", 500.0, 171.0], ["M9", 500.0, 175.0], ["M9", 500.0, 179.0], ["M9", 500.0, 183.0], ["M9", 500.0, 267.0], ["M9", 500.0, 271.0], ["M9", 500.0, 275.0], ["M9", 500.0, 279.0], ["M9", 500.0, 283.0], ["M9", 500.0, 367.0], ["M9", 500.0, 371.0], ["M9", 500.0, 375.0], ["M9", 500.0, 379.0], ["M9", 500.0, 383.0]]
