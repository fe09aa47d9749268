/^    pin("version_start_valid") {$/,/^    }$/{/timing_type : setup_rising;/,/^      }$/{/^ *\(values(\)\?"/s/-\?[0-9][0-9.]*/500/g}}
