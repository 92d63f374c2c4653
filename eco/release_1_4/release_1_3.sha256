5f62a7ac15230a3354ebac7588800496ff4cf26e7c51b2a9ec3052bb287ba65a  build/eco/final.def
c228741d0ac2305b7bcc12c5d264273a1960b9c7c2fab532fa666083add96836  build/eco/final.v
