"""Self-test of detours.py on a small written DEF: it must flag the planted detours and no other net.

usage: detours_selftest.py FOLDER

Four nets, in um: n_straight joins two instances 100 apart with 100 of wire; n_pin joins a block pin
to an instance 200 away with 200 of wire, which is no detour once the pin counts as an end;
n_loop joins the same two instances with 400 of wire (more than 2 x 100 + 40); n_pin_loop joins a
block pin to an instance 50 away with 300 of wire (more than 2 x 50 + 40), which only a script that
counts block pins can see. Exits non-zero unless exactly n_loop and n_pin_loop are listed, both from
the DEF's wires and from a global router's length file.
"""
import os
import subprocess
import sys

DEF = """VERSION 5.8 ;
DESIGN selftest ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 3 ;
    - a BUFx2_ASAP7_75t_R + PLACED ( 0 100000 ) N ;
    - b BUFx2_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - c BUFx2_ASAP7_75t_R + PLACED ( 200000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - p + NET n_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 0 0 ) N ;
    - q + NET n_pin_loop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 150000 0 ) N ;
END PINS
NETS 4 ;
    - n_straight ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 0 100000 ) ( 100000 * ) ;
    - n_pin ( PIN p ) ( c A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 200000 * ) ;
    - n_loop ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 0 100000 ) ( 100000 * )
      NEW M3 ( 100000 100000 ) ( * 300000 )
      NEW M2 ( 100000 300000 ) ( 0 * ) ;
    - n_pin_loop ( PIN q ) ( c A ) + USE SIGNAL
      + ROUTED M2 ( 150000 0 ) ( 200000 * )
      NEW M3 ( 200000 0 ) ( * 125000 )
      NEW M3 ( 200000 125000 ) ( * 0 ) ;
END NETS
END DESIGN
"""

LENGTHS = """tool net total_wl #pins
grt: n_straight 100.0 2
grt: n_pin 200.0 2
grt: n_loop 400.0 2
grt: n_pin_loop 300.0 2
"""

EXPECTED = ['n_loop', 'n_pin_loop']


def listed(out_path):
    with open(out_path) as handle:
        return sorted(line.split()[2] for line in handle if line.strip())


def main(folder):
    os.makedirs(folder, exist_ok=True)
    def_path = os.path.join(folder, 'detours_selftest.def')
    lengths_path = os.path.join(folder, 'detours_selftest_lengths.csv')
    with open(def_path, 'w') as handle:
        handle.write(DEF)
    with open(lengths_path, 'w') as handle:
        handle.write(LENGTHS)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'detours.py')
    failed = False
    for label, extra in (('wires', []), ('lengths', [lengths_path])):
        out_path = os.path.join(folder, f'detours_selftest_{label}.txt')
        subprocess.run([sys.executable, script, def_path, out_path] + extra, check=True)
        found = listed(out_path)
        if found != EXPECTED:
            print(f'detours_selftest: FAIL from the {label}: listed {found}, expected {EXPECTED}')
            failed = True
        else:
            print(f'detours_selftest: from the {label}, the planted detours {found} listed and no other net')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main(sys.argv[1])
