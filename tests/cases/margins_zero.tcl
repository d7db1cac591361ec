# Stage margins of zero

set setup_margin_place 0.00
set setup_margin_cts 0.00
set setup_margin_grt 0.00
