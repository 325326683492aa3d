import importlib
import sys

# usage: python_packages.py PACKAGE...
missing = []
for name in sys.argv[1:]:
    try:
        importlib.import_module(name)
    except Exception as error:
        missing.append(name)
        print(f"python packages: {name} does not import: {error}")
if missing:
    sys.exit(f"python packages: FAIL, {sys.executable} lacks {' '.join(missing)}; "
             f"install with {sys.executable} -m pip install {' '.join(missing)}")
print(f"python packages: {' '.join(sys.argv[1:])} found for {sys.executable}")
