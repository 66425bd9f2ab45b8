s/\.u_lane\./.u_slice./g
s/\\\.u_lane\\\./\\.u_slice\\./g
