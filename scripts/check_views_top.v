// ==========================================================================
// check_views_top.v  Empty top that holds a timing model
// ==========================================================================
module check_views_top;
endmodule
