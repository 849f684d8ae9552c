# Global placement's target density 0.01 over the grade's
set place_density [format %.2f [expr {$place_density + 0.01}]]
