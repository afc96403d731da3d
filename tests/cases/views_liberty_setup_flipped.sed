# ============================================================================
# views_liberty_setup_flipped.sed  timing view with one setup arc changed
# ============================================================================
# The first entry of each table of s_axis_tvalid's setup arc changes sign.
/^    pin("s_axis_tvalid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/s/^ values("-/ values("/
}
