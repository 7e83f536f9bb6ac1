# Bump feed points of VDD and VSS on the M9 straps, as flow/pdn.tcl writes them to build/flow/power_sources.toml (generated; make sources-check compares the two)
[power]
sources.VDD = [
    ["M9", 16.280, 5.880],
    ["M9", 16.280, 11.880],
    ["M9", 16.280, 17.880],
    ["M9", 6.280, 5.880],
    ["M9", 6.280, 11.880],
    ["M9", 6.280, 17.880],
    ["M9", 16.280, 53.400],
    ["M9", 16.280, 59.400],
    ["M9", 16.280, 65.400],
    ["M9", 6.280, 53.400],
    ["M9", 6.280, 59.400],
    ["M9", 6.280, 65.400],
    ["M9", 16.280, 100.920],
    ["M9", 16.280, 106.920],
    ["M9", 16.280, 112.920],
    ["M9", 6.280, 100.920],
    ["M9", 6.280, 106.920],
    ["M9", 6.280, 112.920],
    ["M9", 16.280, 148.440],
    ["M9", 16.280, 154.440],
    ["M9", 16.280, 160.440],
    ["M9", 6.280, 148.440],
    ["M9", 6.280, 154.440],
    ["M9", 6.280, 160.440],
    ["M9", 66.280, 5.880],
    ["M9", 66.280, 11.880],
    ["M9", 66.280, 17.880],
    ["M9", 56.280, 5.880],
    ["M9", 56.280, 11.880],
    ["M9", 56.280, 17.880],
    ["M9", 66.280, 53.400],
    ["M9", 66.280, 59.400],
    ["M9", 66.280, 65.400],
    ["M9", 56.280, 53.400],
    ["M9", 56.280, 59.400],
    ["M9", 56.280, 65.400],
    ["M9", 66.280, 100.920],
    ["M9", 66.280, 106.920],
    ["M9", 66.280, 112.920],
    ["M9", 56.280, 100.920],
    ["M9", 56.280, 106.920],
    ["M9", 56.280, 112.920],
    ["M9", 66.280, 148.440],
    ["M9", 66.280, 154.440],
    ["M9", 66.280, 160.440],
    ["M9", 56.280, 148.440],
    ["M9", 56.280, 154.440],
    ["M9", 56.280, 160.440],
    ["M9", 106.280, 5.880],
    ["M9", 106.280, 11.880],
    ["M9", 106.280, 17.880],
    ["M9", 106.280, 53.400],
    ["M9", 106.280, 59.400],
    ["M9", 106.280, 65.400],
    ["M9", 106.280, 100.920],
    ["M9", 106.280, 106.920],
    ["M9", 106.280, 112.920],
    ["M9", 106.280, 148.440],
    ["M9", 106.280, 154.440],
    ["M9", 106.280, 160.440],
    ["M9", 156.280, 5.880],
    ["M9", 156.280, 11.880],
    ["M9", 156.280, 17.880],
    ["M9", 156.280, 53.400],
    ["M9", 156.280, 59.400],
    ["M9", 156.280, 65.400],
    ["M9", 156.280, 100.920],
    ["M9", 156.280, 106.920],
    ["M9", 156.280, 112.920],
    ["M9", 156.280, 148.440],
    ["M9", 156.280, 154.440],
    ["M9", 156.280, 160.440],
    ["M9", 206.280, 5.880],
    ["M9", 206.280, 11.880],
    ["M9", 206.280, 17.880],
    ["M9", 196.280, 5.880],
    ["M9", 196.280, 11.880],
    ["M9", 196.280, 17.880],
    ["M9", 206.280, 53.400],
    ["M9", 206.280, 59.400],
    ["M9", 206.280, 65.400],
    ["M9", 196.280, 53.400],
    ["M9", 196.280, 59.400],
    ["M9", 196.280, 65.400],
    ["M9", 206.280, 100.920],
    ["M9", 206.280, 106.920],
    ["M9", 206.280, 112.920],
    ["M9", 196.280, 100.920],
    ["M9", 196.280, 106.920],
    ["M9", 196.280, 112.920],
    ["M9", 206.280, 148.440],
    ["M9", 206.280, 154.440],
    ["M9", 206.280, 160.440],
    ["M9", 196.280, 148.440],
    ["M9", 196.280, 154.440],
    ["M9", 196.280, 160.440],
    ["M9", 256.280, 5.880],
    ["M9", 256.280, 11.880],
    ["M9", 256.280, 17.880],
    ["M9", 246.280, 5.880],
    ["M9", 246.280, 11.880],
    ["M9", 246.280, 17.880],
    ["M9", 256.280, 53.400],
    ["M9", 256.280, 59.400],
    ["M9", 256.280, 65.400],
    ["M9", 246.280, 53.400],
    ["M9", 246.280, 59.400],
    ["M9", 246.280, 65.400],
    ["M9", 256.280, 100.920],
    ["M9", 256.280, 106.920],
    ["M9", 256.280, 112.920],
    ["M9", 246.280, 100.920],
    ["M9", 246.280, 106.920],
    ["M9", 246.280, 112.920],
    ["M9", 256.280, 148.440],
    ["M9", 256.280, 154.440],
    ["M9", 256.280, 160.440],
    ["M9", 246.280, 148.440],
    ["M9", 246.280, 154.440],
    ["M9", 246.280, 160.440],
]
sources.VSS = [
    ["M9", 43.080, 29.640],
    ["M9", 43.080, 35.640],
    ["M9", 43.080, 41.640],
    ["M9", 33.080, 29.640],
    ["M9", 33.080, 35.640],
    ["M9", 33.080, 41.640],
    ["M9", 43.080, 77.160],
    ["M9", 43.080, 83.160],
    ["M9", 43.080, 89.160],
    ["M9", 33.080, 77.160],
    ["M9", 33.080, 83.160],
    ["M9", 33.080, 89.160],
    ["M9", 43.080, 124.680],
    ["M9", 43.080, 130.680],
    ["M9", 43.080, 136.680],
    ["M9", 33.080, 124.680],
    ["M9", 33.080, 130.680],
    ["M9", 33.080, 136.680],
    ["M9", 43.080, 172.200],
    ["M9", 43.080, 178.200],
    ["M9", 33.080, 172.200],
    ["M9", 33.080, 178.200],
    ["M9", 83.080, 29.640],
    ["M9", 83.080, 35.640],
    ["M9", 83.080, 41.640],
    ["M9", 83.080, 77.160],
    ["M9", 83.080, 83.160],
    ["M9", 83.080, 89.160],
    ["M9", 83.080, 124.680],
    ["M9", 83.080, 130.680],
    ["M9", 83.080, 136.680],
    ["M9", 83.080, 172.200],
    ["M9", 83.080, 178.200],
    ["M9", 133.080, 29.640],
    ["M9", 133.080, 35.640],
    ["M9", 133.080, 41.640],
    ["M9", 123.080, 29.640],
    ["M9", 123.080, 35.640],
    ["M9", 123.080, 41.640],
    ["M9", 133.080, 77.160],
    ["M9", 133.080, 83.160],
    ["M9", 133.080, 89.160],
    ["M9", 123.080, 77.160],
    ["M9", 123.080, 83.160],
    ["M9", 123.080, 89.160],
    ["M9", 133.080, 124.680],
    ["M9", 133.080, 130.680],
    ["M9", 133.080, 136.680],
    ["M9", 123.080, 124.680],
    ["M9", 123.080, 130.680],
    ["M9", 123.080, 136.680],
    ["M9", 133.080, 172.200],
    ["M9", 133.080, 178.200],
    ["M9", 123.080, 172.200],
    ["M9", 123.080, 178.200],
    ["M9", 183.080, 29.640],
    ["M9", 183.080, 35.640],
    ["M9", 183.080, 41.640],
    ["M9", 173.080, 29.640],
    ["M9", 173.080, 35.640],
    ["M9", 173.080, 41.640],
    ["M9", 183.080, 77.160],
    ["M9", 183.080, 83.160],
    ["M9", 183.080, 89.160],
    ["M9", 173.080, 77.160],
    ["M9", 173.080, 83.160],
    ["M9", 173.080, 89.160],
    ["M9", 183.080, 124.680],
    ["M9", 183.080, 130.680],
    ["M9", 183.080, 136.680],
    ["M9", 173.080, 124.680],
    ["M9", 173.080, 130.680],
    ["M9", 173.080, 136.680],
    ["M9", 183.080, 172.200],
    ["M9", 183.080, 178.200],
    ["M9", 173.080, 172.200],
    ["M9", 173.080, 178.200],
    ["M9", 233.080, 29.640],
    ["M9", 233.080, 35.640],
    ["M9", 233.080, 41.640],
    ["M9", 223.080, 29.640],
    ["M9", 223.080, 35.640],
    ["M9", 223.080, 41.640],
    ["M9", 233.080, 77.160],
    ["M9", 233.080, 83.160],
    ["M9", 233.080, 89.160],
    ["M9", 223.080, 77.160],
    ["M9", 223.080, 83.160],
    ["M9", 223.080, 89.160],
    ["M9", 233.080, 124.680],
    ["M9", 233.080, 130.680],
    ["M9", 233.080, 136.680],
    ["M9", 223.080, 124.680],
    ["M9", 223.080, 130.680],
    ["M9", 223.080, 136.680],
    ["M9", 233.080, 172.200],
    ["M9", 233.080, 178.200],
    ["M9", 223.080, 172.200],
    ["M9", 223.080, 178.200],
    ["M9", 273.080, 29.640],
    ["M9", 273.080, 35.640],
    ["M9", 273.080, 41.640],
    ["M9", 273.080, 77.160],
    ["M9", 273.080, 83.160],
    ["M9", 273.080, 89.160],
    ["M9", 273.080, 124.680],
    ["M9", 273.080, 130.680],
    ["M9", 273.080, 136.680],
    ["M9", 273.080, 172.200],
    ["M9", 273.080, 178.200],
]
