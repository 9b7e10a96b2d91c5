# one hit copy in each row
# Every row keeps its own copy of the broadcast hit beside its multipliers,
# so the eight equal copies are kept apart from synthesis's register merging.
yosys setattr -set keep 1 \
  hough_row*/w:hit_valid_copy hough_row*/w:hit_x_copy hough_row*/w:hit_y_copy %u %u \
  {%ci1:+[Q]} hough_row*/t:*dff* %i
