# Wrong on purpose: the lane's spare groups stand about 20 um apart, half this pitch.
export SPARE_PITCH = 40.0
