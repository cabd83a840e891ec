// Switching activity of a VCD stream as SAIF
//
// usage: vcd_activity END_NS [FROM=TO ...] < dump.vcd > activity.saif
// The window runs from the dump's first time to END_NS nanoseconds.  FROM=TO
// writes the activity of scope FROM also for its sibling TO, where TO was not
// dumped.  Each bit counts its toggles between 0 and 1 and its time at 1.
// Verilator cannot write SAIF from a hierarchical build, and a VCD of a full
// load runs to many gigabytes, so the dump is read as it is written.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Bit {
    char value = 'x';    // latest value
    char settled = 'x';  // value at the end of the time step before stamp
    uint64_t stamp = 0;  // time step of the latest change
    uint64_t high = 0;
    uint64_t toggles = 0;
};

struct Signal {
    std::string name;
    int width = 1;
    int low = 0;
    size_t first = 0;  // index of its bit 0 in the bits table
};

struct Scope {
    std::string name;
    std::vector<std::unique_ptr<Scope>> children;
    std::vector<Signal> signals;
};

std::vector<Bit> bits;
std::unordered_map<std::string, std::string> copies;  // scope written in place of another
struct Code {
    size_t base;
    size_t width;
};
std::unordered_map<std::string, Code> codes;  // VCD code to its bits in the bits table

// A bit changes at a time.  Verilator can dump a bit several times in one time
// step as the logic settles; only the last value of a step counts.
void settle(Bit& bit, uint64_t now) {
    if (bit.value == '1') bit.high += now - bit.stamp;
    if ((bit.settled == '0' && bit.value == '1') || (bit.settled == '1' && bit.value == '0')) bit.toggles++;
    bit.settled = bit.value;
    bit.stamp = now;
}

void change(Bit& bit, char value, uint64_t now) {
    if (bit.stamp != now) settle(bit, now);
    bit.value = value;
}

// SAIF names escape every character other than letters, digits and '_'
std::string escaped(const std::string& name) {
    std::string out;
    for (char c : name) {
        if (!(isalnum(static_cast<unsigned char>(c)) || c == '_')) out += '\\';
        out += c;
    }
    return out;
}

// Seconds of one time step, from a timescale such as 1ps or 10ns
double step_seconds(const std::string& timescale) {
    size_t digits = 0;
    while (digits < timescale.size() && isdigit(static_cast<unsigned char>(timescale[digits]))) digits++;
    const double number = digits ? std::strtod(timescale.substr(0, digits).c_str(), nullptr) : 1.0;
    const std::string unit = timescale.substr(digits);
    const double scale = unit == "fs" ? 1e-15 : unit == "ps" ? 1e-12 : unit == "ns" ? 1e-9 : unit == "us" ? 1e-6 : unit == "ms" ? 1e-3 : 1.0;
    return number * scale;
}

void write_scope(const Scope& scope, const std::string& name, uint64_t duration, int depth) {
    std::string indent(depth, ' ');
    std::cout << indent << "(INSTANCE " << escaped(name) << "\n";
    if (!scope.signals.empty()) {
        std::cout << indent << " (NET\n";
        for (const Signal& signal : scope.signals) {
            for (int i = 0; i < signal.width; i++) {
                const Bit& bit = bits[signal.first + i];
                std::string name = escaped(signal.name);
                if (signal.width > 1) name += "\\[" + std::to_string(signal.low + i) + "\\]";
                std::cout << indent << "  (" << name << " (T0 " << duration - bit.high << ") (T1 " << bit.high
                          << ") (TX 0) (TC " << bit.toggles << "))\n";
            }
        }
        std::cout << indent << " )\n";
    }
    for (const auto& child : scope.children) {
        const Scope* source = child.get();
        auto copy = copies.find(child->name);
        if (copy != copies.end()) {
            for (const auto& sibling : scope.children) {
                if (sibling->name == copy->second) source = sibling.get();
            }
        }
        write_scope(*source, child->name, duration, depth + 1);
    }
    std::cout << indent << ")\n";
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::cerr << "usage: vcd_activity END_NS [FROM=TO ...] < dump.vcd > activity.saif\n";
        return 2;
    }
    for (int i = 2; i < argc; i++) {
        const std::string pair = argv[i];
        const size_t equal = pair.find('=');
        if (equal == std::string::npos) {
            std::cerr << "vcd_activity: " << pair << " is not FROM=TO\n";
            return 2;
        }
        copies[pair.substr(equal + 1)] = pair.substr(0, equal);
    }
    const double end_ns = std::strtod(argv[1], nullptr);
    uint64_t end = 0;
    std::ios::sync_with_stdio(false);
    std::string timescale = "1ps";
    Scope root;
    std::vector<Scope*> stack{&root};
    std::string word;

    // Header
    while (std::cin >> word) {
        if (word == "$timescale") {
            timescale.clear();
            while (std::cin >> word && word != "$end") timescale += word;
        } else if (word == "$scope") {
            std::string kind, name;
            std::cin >> kind >> name >> word;
            auto child = std::make_unique<Scope>();
            child->name = name;
            Scope* next = child.get();
            stack.back()->children.push_back(std::move(child));
            stack.push_back(next);
        } else if (word == "$upscope") {
            std::cin >> word;
            stack.pop_back();
        } else if (word == "$var") {
            std::string kind, code, name, range;
            int width = 0;
            std::cin >> kind >> width >> code >> name >> range;
            Signal signal;
            signal.name = name;
            signal.width = width;
            if (range != "$end") {
                int high = 0, low = 0;
                if (std::sscanf(range.c_str(), "[%d:%d]", &high, &low) == 2) {
                    signal.low = low < high ? low : high;
                }
                std::cin >> word;
            }
            auto found = codes.find(code);
            if (found == codes.end()) {
                found = codes.emplace(code, Code{bits.size(), static_cast<size_t>(width)}).first;
                bits.resize(bits.size() + width);
            }
            signal.first = found->second.base;
            stack.back()->signals.push_back(signal);
        } else if (word == "$enddefinitions") {
            std::cin >> word;
            break;
        }
    }
    end = static_cast<uint64_t>(end_ns * 1e-9 / step_seconds(timescale) + 0.5);

    // Value changes
    uint64_t now = 0;
    uint64_t start = 0;
    bool started = false;
    while (std::cin >> word) {
        const char first = word[0];
        if (first == '#') {
            now = std::strtoull(word.c_str() + 1, nullptr, 10);
            if (!started) {
                start = now;
                started = true;
                for (Bit& bit : bits) bit.stamp = now;
            }
            if (now > end) break;
        } else if (first == 'b' || first == 'B') {
            std::string code;
            std::cin >> code;
            auto found = codes.find(code);
            if (found == codes.end()) continue;
            // The value's last character is bit 0; upper bits left out are 0
            const size_t given = word.size() - 1;
            const Code& target = found->second;
            for (size_t i = 0; i < target.width; i++) {
                const char value = i < given ? static_cast<char>(tolower(word[word.size() - 1 - i])) : '0';
                change(bits[target.base + i], value, now);
            }
        } else if (first == '0' || first == '1' || first == 'x' || first == 'z' || first == 'X' || first == 'Z') {
            auto found = codes.find(word.substr(1));
            if (found == codes.end()) continue;
            change(bits[found->second.base], static_cast<char>(tolower(first)), now);
        } else if (first == '$') {
            continue;
        } else if (first == 'r' || first == 'R') {
            std::cin >> word;
        }
    }
    if (!started || end <= start) {
        std::cerr << "vcd_activity: the dump ends before the window\n";
        return 1;
    }
    for (Bit& bit : bits) settle(bit, end);
    const uint64_t duration = end - start;
    std::cout << "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"vcd_activity\")\n"
              << "(DIVIDER / )\n(TIMESCALE " << timescale << ")\n(DURATION " << duration << ")\n";
    for (const auto& child : root.children) write_scope(*child, child->name, duration, 0);
    std::cout << ")\n";
    std::cerr << "vcd_activity: " << bits.size() << " bits over " << duration << " steps of " << timescale << "\n";
    return 0;
}
