#!/usr/bin/env bash
# The hand-off pin check must fail on each bad abstract or timing model and
# pass on the good control.

set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Six pins in four orientations, two of them supplies
cat > "$scratch/pins_tiny.def" << 'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pins_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10044 8100 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -950 -3000 ) ( 950 3000 )
        + FIXED ( 3000 4050 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -950 -3000 ) ( 950 3000 )
        + FIXED ( 7000 4050 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 30 )
        + PLACED ( 30 2016 ) W ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 30 )
        + PLACED ( 10014 2880 ) E ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -20 ) ( 12 64 )
        + LAYER M5 ( -12 -20 ) ( 60 4 )
        + PLACED ( 5508 8080 ) FS ;
END PINS
END DESIGN
EOF

# Good abstract, as write_abstract_lef gives it, with din[0]'s own wire in its port
cat > "$scratch/good.lef" << 'EOF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pins_tiny
  FOREIGN pins_tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 10.044 BY 8.1 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.05 1.05 3.95 7.05 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.05 1.05 7.95 7.05 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.004 0.09 2.028 ;
        RECT  0.06 2.004 1.2 2.028 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.954 2.868 10.044 2.892 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.496 8.016 5.52 8.1 ;
        RECT  5.496 8.076 5.568 8.1 ;
    END
  END dout
  OBS
    LAYER M4 ;
      RECT  1.2 1.8 4.8 2.2 ;
  END
END pins_tiny
END LIBRARY
EOF

# Good timing model, as the views keep it from write_timing_model (area
# without its ';', the supplies' plain input pins dropped)
cat > "$scratch/good.lib" << 'EOF'
library (pins_tiny_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("pins_tiny") {
    area : 81.356
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[1]") {
        direction : input;
      }
      pin("din[0]") {
        direction : input;
      }
    }
    pin("dout") {
      direction : output;
    }
  }
}
EOF

# Bad abstracts: a pin left out, a direction turned, a shape one track off, a
# size off the die, a shape on another layer, a pin wire wider than its pin, a
# polygon the check cannot read
lef=$scratch/good.lef
sed '/^  PIN dout$/,/^  END dout$/d' "$lef" > "$scratch/missing.lef"
sed '/^  PIN din\[1\]$/,/^  END din\[1\]$/s/DIRECTION INPUT/DIRECTION OUTPUT/' "$lef" > "$scratch/direction.lef"
sed 's/RECT  4.992 0 5.016 0.084 ;/RECT  5.04 0 5.064 0.084 ;/' "$lef" > "$scratch/moved.lef"
sed 's/SIZE 10.044 BY 8.1 ;/SIZE 10.044 BY 8.208 ;/' "$lef" > "$scratch/size.lef"
sed 's/RECT  0.06 2.004 1.2 2.028 ;/RECT  0.06 2.004 1.2 2.028 ;\n      LAYER M6 ;\n        RECT  0 2.004 0.09 2.028 ;/' \
    "$lef" > "$scratch/layer.lef"
sed 's/RECT  0.06 2.004 1.2 2.028 ;/RECT  0.06 1.98 1.2 2.052 ;/' "$lef" > "$scratch/wide.lef"
sed 's/RECT  9.954 2.868 10.044 2.892 ;/POLYGON  9.954 2.868 10.044 2.868 10.044 2.892 9.954 2.892 ;/' "$lef" > "$scratch/polygon.lef"

# Bad timing models: a pin left out, a direction turned, a bus of the wrong
# width, a supply as a plain input pin
lib=$scratch/good.lib
sed '/^    pin("dout") {$/,/^    }$/d' "$lib" > "$scratch/missing.lib"
sed '/^    pin("clk") {$/,/^    }$/s/direction : input;/direction : output;/' "$lib" > "$scratch/direction.lib"
sed 's/bit_width : 2;/bit_width : 3;/' "$lib" > "$scratch/width.lib"
sed 's/^    pin("dout") {$/    pin("VDD") {\n      direction : input;\n    }\n    pin("dout") {/' "$lib" > "$scratch/supply.lib"

# For the abstract against the master that a parent places: the parent's copy
# as odb::write_macro_lef writes it (other indentation, the clock pin's USE set
# to CLOCK at link), an abstract whose obstruction moved and one whose macro
# the parent does not place; each bad abstract above must fail against it too
sed -e 's/^  /    /' -e '/^    PIN clk$/,/^    END clk$/s/USE SIGNAL/USE CLOCK/' "$lef" > "$scratch/placed.lef"
sed 's/RECT  1.2 1.8 4.8 2.2 ;/RECT  1.2 1.8 4.8 2.416 ;/' "$lef" > "$scratch/obs.lef"
sed 's/pins_tiny/pins_other/g' "$lef" > "$scratch/other.lef"

for bad in missing.lef direction.lef moved.lef size.lef layer.lef wide.lef polygon.lef placed.lef obs.lef other.lef \
    missing.lib direction.lib width.lib supply.lib; do
    if cmp -s "$scratch/$bad" "$scratch/good.${bad#*.}"; then
        echo "$bad is the good file: its edit matched nothing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

passed=0
failed=0

# name, pass or fail, a line expected in the output, then the command
judge() {
    local name=$1 outcome=$2 line=$3
    shift 3
    local log=$scratch/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local wrong=()
    if [ "$outcome" = pass ] && { [ "$status" -ne 0 ] || grep -q '^FAIL' "$log"; }; then
        wrong+=("exit $status, $(grep -c '^FAIL' "$log") FAIL lines")
    elif [ "$outcome" = fail ] && [ "$status" -eq 0 ]; then
        wrong+=("exit 0")
    fi
    grep -qF "$line" "$log" || wrong+=("no line '$line'")
    if [ ${#wrong[@]} -eq 0 ]; then
        echo "$name: ${outcome}ed as expected ($(grep -m1 -F "$line" "$log" | cut -c1-150))"
        passed=$((passed + 1))
    else
        echo "$name: not as expected (${wrong[*]})"
        tail -5 "$log"
        failed=$((failed + 1))
    fi
}

# name, pass or fail, the LEF and Liberty files, then the start of a line
# expected in the output
expect() {
    judge "$1" "$2" "$5" python3 scripts/handoff_pins.py "$scratch/pins_tiny.def" "$3" "$4"
}

expect good pass "$lef" "$lib" "handoff_pins: pins_tiny: 6 DEF pins"
expect lef_missing fail "$scratch/missing.lef" "$lib" "FAIL missing.lef: pin dout of the DEF is missing"
expect lef_direction fail "$scratch/direction.lef" "$lib" "FAIL direction.lef: pin din[1]: DIRECTION OUTPUT"
expect lef_moved fail "$scratch/moved.lef" "$lib" "FAIL moved.lef: pin clk: the DEF's M5 (4.992 0 5.016 0.084) is not in the LEF"
expect lef_size fail "$scratch/size.lef" "$lib" "FAIL size.lef: SIZE 10.044 x 8.208"
expect lef_layer fail "$scratch/layer.lef" "$lib" "FAIL layer.lef: pin din[0]: M6 (0 2.004 0.09 2.028) is not a shape"
expect lef_wide fail "$scratch/wide.lef" "$lib" "FAIL wide.lef: pin din[0]: M4 (0.06 1.98 1.2 2.052) is not a shape"
expect lef_polygon fail "$scratch/polygon.lef" "$lib" "FAIL $scratch/polygon.lef line"
expect lib_missing fail "$lef" "$scratch/missing.lib" "FAIL missing.lib: signal pin dout of the DEF is missing"
expect lib_direction fail "$lef" "$scratch/direction.lib" "FAIL direction.lib: pin clk is output against the DEF's INPUT"
expect lib_width fail "$lef" "$scratch/width.lib" "FAIL width.lib: bus din: type din is 3 bits wide"
expect lib_supply fail "$lef" "$scratch/supply.lib" "FAIL supply.lib: supply VDD is a plain pin, not a pg_pin"
expect lib_absent fail "$lef" "$scratch/absent.lib" "FAIL $scratch/absent.lib: missing or empty"

# name, pass or fail, the abstract, then a line expected in the output
expect_macro() {
    judge "$1" "$2" "$4" python3 scripts/handoff_pins.py --same-macro "$scratch/pins_tiny.def" "$scratch/placed.lef" "$3"
}

expect_macro master_good pass "$lef" "PASS good.lef: macro pins_tiny as the placed master: SIZE, ORIGIN, 6 pins and 9 pin"
expect_macro master_clock_note pass "$lef" "note: good.lef: pin clk USE CLOCK in the placed master"
expect_macro master_missing fail "$scratch/missing.lef" "FAIL missing.lef: pin dout of the placed master is missing"
expect_macro master_direction fail "$scratch/direction.lef" "FAIL direction.lef: pin din[1]: DIRECTION OUTPUT against the placed master's INPUT"
expect_macro master_moved fail "$scratch/moved.lef" "FAIL moved.lef: pin clk: M5 (4.992 0 5.016 0.084) 0 times, in the placed master 1 times"
expect_macro master_size fail "$scratch/size.lef" "FAIL size.lef: SIZE 10.044 x 8.208 against the placed master's 10.044 x 8.1"
expect_macro master_layer fail "$scratch/layer.lef" "FAIL layer.lef: pin din[0]: M6 (0 2.004 0.09 2.028) 1 times, in the placed master 0 times"
expect_macro master_obs fail "$scratch/obs.lef" "FAIL obs.lef: OBS: M4 (1.2 1.8 4.8 2.2) 0 times"
expect_macro master_other fail "$scratch/other.lef" "FAIL other.lef: the parent has no master pins_other"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
