# the setup time of evt_valid for a rising input drops to -60 ps in the first
# entry of its table, the one at zero slew on clock and data
/pin("evt_valid") {/,/^    }$/{
/timing_type : setup_rising;/,/values(/s/values("[^,]*,/values("-60,/
}
