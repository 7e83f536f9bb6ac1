# Bump feed points of VDD and VSS on the M9 straps of the compact die, as compact/flow/pdn.tcl writes them to build/compact/flow/power_sources.toml (generated; make compact-sources-check compares the two)
[power]
sources.VDD = [
    ["M9", 16.280, 11.205],
    ["M9", 16.280, 17.205],
    ["M9", 6.280, 11.205],
    ["M9", 6.280, 17.205],
    ["M9", 16.280, 50.025],
    ["M9", 16.280, 56.025],
    ["M9", 16.280, 62.025],
    ["M9", 6.280, 50.025],
    ["M9", 6.280, 56.025],
    ["M9", 6.280, 62.025],
    ["M9", 16.280, 94.845],
    ["M9", 16.280, 100.845],
    ["M9", 16.280, 106.845],
    ["M9", 6.280, 94.845],
    ["M9", 6.280, 100.845],
    ["M9", 6.280, 106.845],
    ["M9", 16.280, 139.665],
    ["M9", 16.280, 145.665],
    ["M9", 16.280, 151.665],
    ["M9", 6.280, 139.665],
    ["M9", 6.280, 145.665],
    ["M9", 6.280, 151.665],
    ["M9", 56.280, 11.205],
    ["M9", 56.280, 17.205],
    ["M9", 56.280, 50.025],
    ["M9", 56.280, 56.025],
    ["M9", 56.280, 62.025],
    ["M9", 56.280, 94.845],
    ["M9", 56.280, 100.845],
    ["M9", 56.280, 106.845],
    ["M9", 56.280, 139.665],
    ["M9", 56.280, 145.665],
    ["M9", 56.280, 151.665],
    ["M9", 106.280, 11.205],
    ["M9", 106.280, 17.205],
    ["M9", 96.280, 11.205],
    ["M9", 96.280, 17.205],
    ["M9", 106.280, 50.025],
    ["M9", 106.280, 56.025],
    ["M9", 106.280, 62.025],
    ["M9", 96.280, 50.025],
    ["M9", 96.280, 56.025],
    ["M9", 96.280, 62.025],
    ["M9", 106.280, 94.845],
    ["M9", 106.280, 100.845],
    ["M9", 106.280, 106.845],
    ["M9", 96.280, 94.845],
    ["M9", 96.280, 100.845],
    ["M9", 96.280, 106.845],
    ["M9", 106.280, 139.665],
    ["M9", 106.280, 145.665],
    ["M9", 106.280, 151.665],
    ["M9", 96.280, 139.665],
    ["M9", 96.280, 145.665],
    ["M9", 96.280, 151.665],
    ["M9", 146.280, 11.205],
    ["M9", 146.280, 17.205],
    ["M9", 146.280, 50.025],
    ["M9", 146.280, 56.025],
    ["M9", 146.280, 62.025],
    ["M9", 146.280, 94.845],
    ["M9", 146.280, 100.845],
    ["M9", 146.280, 106.845],
    ["M9", 146.280, 139.665],
    ["M9", 146.280, 145.665],
    ["M9", 146.280, 151.665],
    ["M9", 196.280, 11.205],
    ["M9", 196.280, 17.205],
    ["M9", 186.280, 11.205],
    ["M9", 186.280, 17.205],
    ["M9", 196.280, 50.025],
    ["M9", 196.280, 56.025],
    ["M9", 196.280, 62.025],
    ["M9", 186.280, 50.025],
    ["M9", 186.280, 56.025],
    ["M9", 186.280, 62.025],
    ["M9", 196.280, 94.845],
    ["M9", 196.280, 100.845],
    ["M9", 196.280, 106.845],
    ["M9", 186.280, 94.845],
    ["M9", 186.280, 100.845],
    ["M9", 186.280, 106.845],
    ["M9", 196.280, 139.665],
    ["M9", 196.280, 145.665],
    ["M9", 196.280, 151.665],
    ["M9", 186.280, 139.665],
    ["M9", 186.280, 145.665],
    ["M9", 186.280, 151.665],
    ["M9", 236.280, 11.205],
    ["M9", 236.280, 17.205],
    ["M9", 236.280, 50.025],
    ["M9", 236.280, 56.025],
    ["M9", 236.280, 62.025],
    ["M9", 236.280, 94.845],
    ["M9", 236.280, 100.845],
    ["M9", 236.280, 106.845],
    ["M9", 236.280, 139.665],
    ["M9", 236.280, 145.665],
    ["M9", 236.280, 151.665],
]
sources.VSS = [
    ["M9", 33.080, 27.615],
    ["M9", 33.080, 33.615],
    ["M9", 33.080, 39.615],
    ["M9", 33.080, 72.435],
    ["M9", 33.080, 78.435],
    ["M9", 33.080, 84.435],
    ["M9", 33.080, 117.255],
    ["M9", 33.080, 123.255],
    ["M9", 33.080, 129.255],
    ["M9", 33.080, 162.075],
    ["M9", 33.080, 168.075],
    ["M9", 83.080, 27.615],
    ["M9", 83.080, 33.615],
    ["M9", 83.080, 39.615],
    ["M9", 73.080, 27.615],
    ["M9", 73.080, 33.615],
    ["M9", 73.080, 39.615],
    ["M9", 83.080, 72.435],
    ["M9", 83.080, 78.435],
    ["M9", 83.080, 84.435],
    ["M9", 73.080, 72.435],
    ["M9", 73.080, 78.435],
    ["M9", 73.080, 84.435],
    ["M9", 83.080, 117.255],
    ["M9", 83.080, 123.255],
    ["M9", 83.080, 129.255],
    ["M9", 73.080, 117.255],
    ["M9", 73.080, 123.255],
    ["M9", 73.080, 129.255],
    ["M9", 83.080, 162.075],
    ["M9", 83.080, 168.075],
    ["M9", 73.080, 162.075],
    ["M9", 73.080, 168.075],
    ["M9", 123.080, 27.615],
    ["M9", 123.080, 33.615],
    ["M9", 123.080, 39.615],
    ["M9", 123.080, 72.435],
    ["M9", 123.080, 78.435],
    ["M9", 123.080, 84.435],
    ["M9", 123.080, 117.255],
    ["M9", 123.080, 123.255],
    ["M9", 123.080, 129.255],
    ["M9", 123.080, 162.075],
    ["M9", 123.080, 168.075],
    ["M9", 173.080, 27.615],
    ["M9", 173.080, 33.615],
    ["M9", 173.080, 39.615],
    ["M9", 163.080, 27.615],
    ["M9", 163.080, 33.615],
    ["M9", 163.080, 39.615],
    ["M9", 173.080, 72.435],
    ["M9", 173.080, 78.435],
    ["M9", 173.080, 84.435],
    ["M9", 163.080, 72.435],
    ["M9", 163.080, 78.435],
    ["M9", 163.080, 84.435],
    ["M9", 173.080, 117.255],
    ["M9", 173.080, 123.255],
    ["M9", 173.080, 129.255],
    ["M9", 163.080, 117.255],
    ["M9", 163.080, 123.255],
    ["M9", 163.080, 129.255],
    ["M9", 173.080, 162.075],
    ["M9", 173.080, 168.075],
    ["M9", 163.080, 162.075],
    ["M9", 163.080, 168.075],
    ["M9", 213.080, 27.615],
    ["M9", 213.080, 33.615],
    ["M9", 213.080, 39.615],
    ["M9", 213.080, 72.435],
    ["M9", 213.080, 78.435],
    ["M9", 213.080, 84.435],
    ["M9", 213.080, 117.255],
    ["M9", 213.080, 123.255],
    ["M9", 213.080, 129.255],
    ["M9", 213.080, 162.075],
    ["M9", 213.080, 168.075],
    ["M9", 263.080, 27.615],
    ["M9", 263.080, 33.615],
    ["M9", 263.080, 39.615],
    ["M9", 253.080, 27.615],
    ["M9", 253.080, 33.615],
    ["M9", 253.080, 39.615],
    ["M9", 263.080, 72.435],
    ["M9", 263.080, 78.435],
    ["M9", 263.080, 84.435],
    ["M9", 253.080, 72.435],
    ["M9", 253.080, 78.435],
    ["M9", 253.080, 84.435],
    ["M9", 263.080, 117.255],
    ["M9", 263.080, 123.255],
    ["M9", 263.080, 129.255],
    ["M9", 253.080, 117.255],
    ["M9", 253.080, 123.255],
    ["M9", 253.080, 129.255],
    ["M9", 263.080, 162.075],
    ["M9", 263.080, 168.075],
    ["M9", 253.080, 162.075],
    ["M9", 253.080, 168.075],
]
