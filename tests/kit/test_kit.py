import os
import subprocess
import sys

import pytest

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)

import kit  # noqa: E402

DELAYS = {"sg13g2_dlygate4sd1_1": 0.5, "sg13g2_dlygate4sd2_1": 0.7, "sg13g2_dlygate4sd3_1": 0.9}
OTHER_CELLS = ("sg13g2_a21o_2", "sg13g2_inv_1")


def liberty(skip=()):
    lines = ['library (tiny) {', '  time_unit : "1ns";', '  capacitive_load_unit (1,pf);']
    for name in kit.BANNED_LOGIC + OTHER_CELLS + tuple(DELAYS):
        if name in skip:
            continue
        middle = DELAYS.get(name, 0.1)
        lines += [f'  cell ({name}) {{', '    area : 1;', '    pin (X) {', '      timing () {',
                  '        cell_rise (delay) {', '          index_1 ("0.1, 0.2, 0.3");',
                  '          index_2 ("0.01, 0.02, 0.03");',
                  f'          values ( "1, 1, 1", \\\n "1, {middle}, 1", \\\n "1, 1, 1" );',
                  '        }', '      }', '    }', '  }']
    lines.append('}')
    return "\n".join(lines) + "\n"


def tech_lef():
    lines = []
    for layer in kit.SCALED_LAYERS + ("TopMetal1",):
        lines += [f"LAYER {layer}", "  TYPE ROUTING ;", "  CAPACITANCE CPERSQDIST 1.5E-05 ;",
                  "  EDGECAPACITANCE 4.0E-05 ;", f"END {layer}", ""]
    return "\n".join(lines)


def set_rc():
    lines = [f"set_layer_rc -layer {layer} -resistance 1E-03 -capacitance 2E-04" for layer in kit.SCALED_LAYERS]
    lines += ["set_wire_rc -signal -resistance 2E-03 -capacitance 1.7E-04",
              "set_wire_rc -clock -resistance 2E-03 -capacitance 1.4E-04",
              "set_layer_rc -via Via1 -resistance 2.0E-3"]
    return "\n".join(lines) + "\n"


def rules(extra=""):
    lines = ["Extraction Rules for OpenRCX", "", "DIAGMODEL ON", "", "LayerCount 7",
             "DensityRate 1  0", "", "DensityModel 0", "",
             "Metal 1 RESOVER", "WIDTH Table 1 entries:  0.2", "", "Metal 1 RESOVER 0",
             "DIST count 1 width 0.2", "0 0.26 0 0.0004", "END DIST", ""]
    for metal in range(1, 7):
        lines += [f"Metal {metal} OVER", "WIDTH Table 1 entries:  0.2", "", f"Metal {metal} OVER 0",
                  "DIST count 2 width 0.2", "0.2 0.0001 2e-05 0.0002", "4 0 3.5e-05 0.0002" + extra,
                  "END DIST", ""]
    lines.append("END DensityModel 0")
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


@pytest.fixture
def installed(tmp_path):
    platform = tmp_path / "platform"
    pdk = tmp_path / "pdk"
    for corner in kit.CORNERS:
        write(str(platform / "lib" / kit.liberty_name(corner)), liberty())
    write(str(platform / "lef" / kit.TECH_LEF_NAME), tech_lef())
    write(str(platform / kit.SET_RC_NAME), set_rc())
    write(str(pdk / "libs.tech" / "librelane" / "openrcx" / kit.RULES_NAME), rules())
    return ["--platform", str(platform), "--pdk", str(pdk)]


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments],
                          capture_output=True, text=True)


def test_scaled_text():
    assert kit.scaled_text("3.49E-05") == "3.839E-05"
    assert kit.scaled_text("1e-10") == "1.1e-10"
    assert kit.scaled_text("9.5E-05") == "1.045E-04"
    assert kit.scaled_text("0.00013332") == "0.000146652"
    assert kit.scaled_text("0") == "0"
    assert kit.is_scaled("8.43775e-05", kit.scaled_text("8.43775e-05"))


def test_delay_cells_chosen_from_data():
    library = kit.parse_liberty(liberty(), "tiny")
    banned, delays = kit.banned_cells(library, "tiny")
    assert banned[-2:] == ["sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
    assert float(delays["sg13g2_dlygate4sd1_1"][0]) == 0.5


def test_unbalanced_liberty_fails():
    with pytest.raises(kit.KitError, match="not closed"):
        kit.parse_liberty(liberty()[:-2], "tiny")


def test_rules_unexpected_line_fails():
    lines = rules(extra=" 7").splitlines(keepends=True)
    with pytest.raises(kit.KitError, match="four numbers"):
        kit.parse_rules(lines, "tiny")


def test_update_and_check(installed, tmp_path):
    out = str(tmp_path / "kit")
    assert run("kit_update.py", "--out", out, *installed).returncode == 0
    assert run("kit_check.py", out, *installed).returncode == 0
    with open(os.path.join(out, kit.RULES_NAME)) as handle:
        text = handle.read()
    assert "0.2 0.00011 2.2e-05 0.0002" in text
    assert text.count("0.2 0.0001 2e-05 0.0002") == 1
    lef = os.path.join(out, kit.TECH_LEF_NAME)
    with open(lef) as handle:
        text = handle.read()
    write(lef, text.replace("EDGECAPACITANCE 4.4E-05", "EDGECAPACITANCE 4.5E-05", 1))
    result = run("kit_check.py", out, *installed)
    assert result.returncode == 1 and "is not 1.1 x" in result.stdout


def test_update_fails_on_missing_banned_cell(installed, tmp_path):
    write(os.path.join(installed[1], "lib", kit.liberty_name("fast")), liberty(skip=("sg13g2_o21ai_1",)))
    out = str(tmp_path / "kit")
    result = run("kit_update.py", "--out", out, *installed)
    assert result.returncode == 1 and "sg13g2_o21ai_1" in result.stderr
    assert not os.path.exists(out)


def test_banned_cells(tmp_path):
    write(str(tmp_path / "kit" / kit.SUMMARY_NAME), "Banned cells\n  sg13g2_a21oi_1\n\n")
    clean = "module top (a, y);\n input a;\n output y;\n sg13g2_inv_1 u1 (.A(a), .Y(y));\nendmodule\n"
    write(str(tmp_path / "clean.v"), clean)
    write(str(tmp_path / "banned.v"), clean.replace("sg13g2_inv_1", "sg13g2_a21oi_1"))
    kit_option = ["--kit", str(tmp_path / "kit")]
    assert run("banned_cells.py", *kit_option, str(tmp_path / "clean.v")).returncode == 0
    result = run("banned_cells.py", *kit_option, str(tmp_path / "banned.v"))
    assert result.returncode == 1 and "module top: sg13g2_a21oi_1 u1" in result.stdout


def components(rows):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(rows)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} 0 ) N ;" for name, master, x in rows]
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN"]) + "\n"


def test_eco_changes(tmp_path):
    write(str(tmp_path / "kit" / kit.SUMMARY_NAME), "Banned cells\n  sg13g2_a21oi_1\n\n")
    frozen = [(f"u{index}", "sg13g2_inv_1", index * 480) for index in range(49)]
    frozen += [("u49", "sg13g2_a21oi_1", 0), ("FILLER_0", "sg13g2_fill_1", 0)]
    write(str(tmp_path / "frozen.def"), components(frozen))
    eco = frozen[:48] + [("eco_replace_0", "sg13g2_a21oi_2", 0)]
    write(str(tmp_path / "eco.def"), components(eco))
    arguments = ["--kit", str(tmp_path / "kit"), "--frozen", str(tmp_path / "frozen.def"),
                 "--eco", str(tmp_path / "eco.def")]
    assert run("eco_changes.py", *arguments, "--limit", "2.1").returncode == 0
    result = run("eco_changes.py", *arguments, "--limit", "2.0")
    assert result.returncode == 1 and "reaches the limit" in result.stdout
    write(str(tmp_path / "eco.def"), components(eco).replace("COMPONENTS 49", "COMPONENTS 50"))
    assert run("eco_changes.py", *arguments).returncode == 1
